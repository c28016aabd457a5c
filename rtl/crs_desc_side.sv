// Descriptor side table: per-draw data between intake and window fill
//
// Draws enter in API order at intake and leave in the same order when the window
// fill moves them into the scoreboard, so the table is a FIFO in flops. A draw
// waits here only while the window is full, so at most 129 - WINDOW draws are held
// (the queue size less WINDOW, and one more in the cycle in which a freed entry is
// refilled). One spare entry more means that the table is never full.

module crs_desc_side #(
  parameter int WINDOW = 48
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [12:0] push_words,
  input  logic [7:0]  push_stamp,
  input  logic        push_segmented,
  input  logic        push_empty,
  output logic        full,

  input  logic        pop,
  output logic        head_valid,
  output logic [12:0] head_words,
  output logic [7:0]  head_stamp,
  output logic        head_segmented,
  output logic        head_empty
);

  localparam int DEPTH = 130 - WINDOW;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [12:0]           words     [DEPTH];
  logic [7:0]            stamp     [DEPTH];
  logic [DEPTH-1:0]      segmented;
  logic [DEPTH-1:0]      empty;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_next;
  logic [INDEX_BITS:0]   count;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      words[write_index]     <= push_words;
      stamp[write_index]     <= push_stamp;
      segmented[write_index] <= push_segmented;
      empty[write_index]     <= push_empty;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_next   <= INDEX_BITS'(1);
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == INDEX_BITS'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_next  <= read_next == INDEX_BITS'(DEPTH - 1) ? '0 : read_next + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  // The head is kept in its own register, so that the window fill starts from a flop.
  always_ff @(posedge clk) begin
    if (pop ? count == (INDEX_BITS + 1)'(1) : count == '0) begin
      head_words     <= push_words;
      head_stamp     <= push_stamp;
      head_segmented <= push_segmented;
      head_empty     <= push_empty;
    end else if (pop) begin
      head_words     <= words[read_next];
      head_stamp     <= stamp[read_next];
      head_segmented <= segmented[read_next];
      head_empty     <= empty[read_next];
    end
  end

  assign full       = count == (INDEX_BITS + 1)'(DEPTH);
  assign head_valid = count != '0;

  // The depth argument rests on the tag credits, so a full table points at a fault upstream.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!full)
        else $error("side table full");
      assert (!(pop && !head_valid))
        else $error("side table underflow");
    end
  end

endmodule
