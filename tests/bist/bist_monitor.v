// BIST macro monitor

`timescale 1ns / 1ps

module bist_monitor #(
  parameter ADDRESS_BITS = 8,
  parameter DATA_BITS = 128
) (
  input                     counting,
  input                     read_clk,
  input                     read_enable,
  input  [ADDRESS_BITS-1:0] read_address,
  input  [DATA_BITS-1:0]    read_data,
  input                     write_clk,
  input                     write_enable,
  input  [ADDRESS_BITS-1:0] write_address,
  input  [DATA_BITS-1:0]    write_data
);

  localparam WORDS = 1 << ADDRESS_BITS;

  reg [DATA_BITS-1:0] written [0:WORDS-1];
  integer             word_writes [0:WORDS-1];
  integer             word_reads [0:WORDS-1];
  reg [DATA_BITS-1:0] expected;
  reg                 compare = 1'b0;
  integer             writes = 0;
  integer             reads = 0;
  integer             mismatches = 0;
  integer             unchecked = 0;
  integer             mixed_words = 0;
  integer             uneven_words;
  integer             word;

  initial begin
    for (word = 0; word < WORDS; word = word + 1) begin
      word_writes[word] = 0;
      word_reads[word] = 0;
    end
  end

  // Record the words written in the window
  always @(posedge write_clk) begin
    if (counting && write_enable) begin
      writes = writes + 1;
      word_writes[write_address] = word_writes[write_address] + 1;
      written[write_address] = write_data;
      if (write_data !== {DATA_BITS{1'b0}} && write_data !== {DATA_BITS{1'b1}}) mixed_words = mixed_words + 1;
    end
  end

  // Take the expected word at the read edge
  always @(posedge read_clk) begin
    compare <= 1'b0;
    if (counting && read_enable) begin
      reads = reads + 1;
      word_reads[read_address] = word_reads[read_address] + 1;
      expected <= written[read_address];
      compare <= 1'b1;
    end
  end

  // Compare half a cycle later, once the macro has answered
  always @(negedge read_clk) begin
    if (compare) begin
      if (^expected === 1'bx) unchecked = unchecked + 1;
      else if (read_data !== expected) mismatches = mismatches + 1;
    end
  end

  // Count the words that March C- did not write and read five times each
  task count_uneven;
    begin
      uneven_words = 0;
      for (word = 0; word < WORDS; word = word + 1)
        if (word_writes[word] != 5 || word_reads[word] != 5) uneven_words = uneven_words + 1;
    end
  endtask

endmodule
