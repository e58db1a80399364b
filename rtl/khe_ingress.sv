// ===========================================================================
// khe_ingress.sv : ingress lane, tag check and slice choice
// ===========================================================================

module khe_ingress #(
  parameter int NUM_SLICES = 8,
  localparam int SLICE_BITS = $clog2(NUM_SLICES)
) (
  input  logic                  clk,
  input  logic                  port_rst_n,
  input  logic                  rst_n,
  input  logic                  open_next,
  input  logic [7:0]            active_tag,

  input  logic                  ing_valid,
  output logic                  ing_ready,
  input  logic [127:0]          ing_data,

  output logic                  head_valid,
  input  logic                  head_ready,
  output logic [119:0]          head_data,
  output logic [SLICE_BITS-1:0] head_slice,

  output logic                  accept_event,
  output logic                  tag_drop_event,
  output logic                  stall_event,
  output logic                  empty
);

  logic         edge_valid;
  logic         edge_ready;
  logic [127:0] edge_data;
  logic         skid_empty;
  logic         tag_match;
  logic         load;
  logic [11:0]  slice_hash;
  logic         lane_open;

  // Port register
  khe_skid_buffer #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .open_next (open_next),
    .in_valid  (ing_valid),
    .in_ready  (ing_ready),
    .in_data   (ing_data),
    .out_valid (edge_valid),
    .out_ready (edge_ready),
    .out_data  (edge_data),
    .empty     (skid_empty)
  );

  // Tag check and slice index
  // With a power-of-two slice count the index reads only the top SLICE_BITS
  // rows of the hash, so the others are not built.
  localparam int HASH_LOW_ROW = (NUM_SLICES == (1 << SLICE_BITS)) ? 12 - SLICE_BITS : 0;

  khe_slice_hash #(
    .LOW_ROW (HASH_LOW_ROW)
  ) u_slice_hash (
    .id         (edge_data[63:0]),
    .slice_hash (slice_hash)
  );

  assign tag_match     = (edge_data[127:120] == active_tag);
  assign edge_ready    = !head_valid || head_ready;
  assign load          = edge_valid && edge_ready;

  // Lane head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (edge_ready) begin
      head_valid <= edge_valid && tag_match;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_ready) begin
      head_data  <= edge_data[119:0];
      head_slice <= SLICE_BITS'((16'(slice_hash) * 16'(NUM_SLICES)) >> 12);
    end
  end

  // Events and drain flag
  // The stall count follows the open state of the current cycle, so a
  // lane is counted only while the engine takes edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_open      <= 1'b0;
      accept_event   <= 1'b0;
      tag_drop_event <= 1'b0;
      stall_event    <= 1'b0;
      empty          <= 1'b0;
    end else begin
      lane_open      <= open_next;
      accept_event   <= ing_valid && ing_ready;
      tag_drop_event <= load && !tag_match;
      stall_event    <= lane_open && ing_valid && !ing_ready;
      empty          <= !ing_ready && skid_empty && !head_valid;
    end
  end

endmodule
