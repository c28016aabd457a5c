// One output lane: three index-buffer offsets and an instance ID per primitive
module crs_expand_lane (
  input  logic        clk,

  // beat from the compress
  input  logic        load_a,
  input  logic        in_valid,
  input  logic [15:0] in_inst,
  input  logic [17:0] in_prim,
  input  logic [15:0] first_inst,
  input  logic        list_mode,

  // segment look-up while in stage A
  output logic        a_waiting,
  output logic [17:0] a_prim,
  output logic [15:0] a_instance,
  input  logic        seg_found,
  input  logic [17:0] seg_first,
  input  logic [31:0] seg_base,
  output logic        a_resolved,

  // stage B
  input  logic        load_b,
  input  logic [1:0]  topology,
  input  logic        use_segments,
  input  logic [31:0] index_base,

  output logic        out_valid,
  output logic [31:0] out_index0,
  output logic [31:0] out_index1,
  output logic [31:0] out_index2,
  output logic [15:0] out_instance
);

  localparam logic [1:0] STRIP = 2'd1;
  localparam logic [1:0] FAN   = 2'd2;

  // Stage A

  logic        a_valid;
  logic [19:0] a_offset0;
  logic [19:0] a_offset1;
  logic [19:0] a_offset2;
  logic        a_held;
  logic [17:0] a_held_first;
  logic [31:0] a_held_base;
  logic [19:0] scaled;

  // lists step three indices a primitive, strips and fans one
  assign scaled = {2'd0, in_prim} + (list_mode ? {1'b0, in_prim, 1'b0} : 20'd0);

  always_ff @(posedge clk) begin
    if (load_a) begin
      a_valid    <= in_valid;
      a_prim     <= in_prim;
      a_instance <= first_inst + in_inst;
      a_offset0  <= scaled;
      a_offset1  <= scaled + 20'd1;
      a_offset2  <= scaled + 20'd2;
    end
  end

  // A look-up result is kept until the whole beat has its records.
  always_ff @(posedge clk) begin
    if (load_a) begin
      a_held <= 1'b0;
    end else if (a_waiting & seg_found) begin
      a_held       <= 1'b1;
      a_held_first <= seg_first;
      a_held_base  <= seg_base;
    end
  end

  assign a_waiting  = a_valid & use_segments & ~a_held;
  assign a_resolved = ~a_waiting | seg_found;

  // Stage B

  logic [17:0] first;
  logic [31:0] base;
  logic        odd;
  logic        b_valid;
  logic [15:0] b_instance;
  logic [31:0] b_base;
  logic [19:0] b_offset0;
  logic [19:0] b_offset1;
  logic [19:0] b_offset2;

  assign first = a_held ? a_held_first : seg_first;
  assign base  = a_held ? a_held_base  : seg_base;
  assign odd   = a_prim[0] ^ first[0];

  always_ff @(posedge clk) begin
    if (load_b) begin
      b_valid    <= a_valid;
      b_instance <= a_instance;
      b_offset2  <= a_offset2;
      if (~use_segments) begin
        b_base    <= index_base;
        b_offset0 <= a_offset0;
        b_offset1 <= a_offset1;
      end else if (topology == FAN) begin
        b_base    <= base;
        b_offset0 <= {2'd0, first};
        b_offset1 <= a_offset1;
      end else begin
        b_base    <= base;
        b_offset0 <= (topology == STRIP && odd) ? a_offset1 : a_offset0;
        b_offset1 <= (topology == STRIP && odd) ? a_offset0 : a_offset1;
      end
    end
  end

  // Offsets are added on the way into the output register.
  assign out_valid    = b_valid;
  assign out_instance = b_instance;
  assign out_index0   = b_base + {12'd0, b_offset0};
  assign out_index1   = b_base + {12'd0, b_offset1};
  assign out_index2   = b_base + {12'd0, b_offset2};

endmodule
