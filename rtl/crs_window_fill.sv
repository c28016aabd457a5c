// Window fill: moves the next draw from the side table into its scoreboard entry
module crs_window_fill #(
  parameter int WINDOW = 48
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              side_valid,
  input  logic [12:0]       side_words,
  input  logic [7:0]        side_stamp,
  input  logic              side_segmented,
  input  logic              side_empty,
  output logic              side_pop,

  input  logic [WINDOW-1:0] entry_open,
  input  logic              free_valid,

  output logic              fill_valid,
  output logic [5:0]        fill_tag,
  output logic [12:0]       fill_words,
  output logic [11:0]       fill_word_base,
  output logic [6:0]        fill_queue_index,
  output logic [7:0]        fill_stamp,
  output logic              fill_segmented,
  output logic              fill_empty,
  output logic [6:0]        window_count
);

  logic [11:0] word_base;
  logic [6:0]  queue_index;
  logic [63:0] open_by_tag;

  assign open_by_tag      = 64'(entry_open);
  assign fill_valid       = side_valid && open_by_tag[fill_tag];
  assign side_pop         = fill_valid;
  assign fill_words       = side_words;
  assign fill_word_base   = word_base;
  assign fill_queue_index = queue_index;
  assign fill_stamp       = side_stamp;
  assign fill_segmented   = side_segmented;
  assign fill_empty       = side_empty;

  // Draw k takes tag k mod WINDOW, queue slot k mod 128, and its words follow the previous draw's.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_tag     <= '0;
      queue_index  <= '0;
      word_base    <= '0;
      window_count <= '0;
    end else begin
      if (fill_valid) begin
        fill_tag    <= fill_tag == 6'(WINDOW - 1) ? '0 : fill_tag + 6'd1;
        queue_index <= queue_index + 7'd1;
        word_base   <= word_base + side_words[11:0];
      end
      window_count <= window_count + 7'(fill_valid) - 7'(free_valid);
    end
  end

endmodule
