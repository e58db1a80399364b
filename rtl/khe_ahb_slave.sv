// ===========================================================================
// khe_ahb_slave.sv : AHB-Lite slave and address decoder
// ===========================================================================

module khe_ahb_slave #(
  parameter int NUM_SLICES = 8
) (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        register_write,
  output logic [2:0]  register_address,
  input  logic [31:0] register_rdata,

  output logic        core_request,
  output logic        core_write,
  output logic [9:0]  core_address,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // Word addresses of the core-domain registers
  localparam logic [9:0] CORE_FIRST        = 10'h040;
  localparam logic [9:0] OVERFLOW_ID_FIRST = 10'h044;
  localparam logic [9:0] OVERFLOW_ID_END   = OVERFLOW_ID_FIRST + 10'(2 * NUM_SLICES);
  localparam logic [9:0] COUNT_FIRST       = 10'h080;
  localparam logic [9:0] COUNT_END         = COUNT_FIRST + 10'd18;

  typedef enum logic [1:0] {
    IDLE,
    REGISTER,
    CORE,
    ERROR
  } state_t;

  state_t      state;
  logic        accept;
  logic [9:0]  word;
  logic        fabric_hit;
  logic        core_hit;
  logic        reject;
  logic        write_q;
  logic [9:0]  address_q;

  // Address phase decode
  // Only aligned word transfers to a listed register are taken. Any other
  // transfer gets the two-cycle ERROR response.
  assign accept     = ahb_hsel && ahb_hready && (ahb_htrans == NONSEQ || ahb_htrans == SEQ);
  assign word       = ahb_haddr[11:2];
  assign fabric_hit = (word < 10'h008);
  assign core_hit   = (word >= CORE_FIRST && word < OVERFLOW_ID_END)
                   || (word >= COUNT_FIRST && word < COUNT_END);
  assign reject     = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) || !(fabric_hit || core_hit);

  // Transfer state
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            if (reject) begin
              state <= ERROR;
            end else if (fabric_hit) begin
              state <= REGISTER;
            end else begin
              state <= CORE;
            end
          end
        end
        REGISTER: begin
          state <= IDLE;
        end
        CORE: begin
          if (core_done) begin
            state <= core_error ? ERROR : IDLE;
          end
        end
        ERROR: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state == IDLE && accept) begin
      write_q   <= ahb_hwrite;
      address_q <= word;
    end
  end

  // Response registers
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= !accept;
          ahb_hresp     <= accept && reject;
        end
        REGISTER: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          if (!write_q) begin
            ahb_hrdata <= register_rdata;
          end
        end
        CORE: begin
          if (core_done) begin
            ahb_hreadyout <= !core_error;
            ahb_hresp     <= core_error;
            if (!write_q && !core_error) begin
              ahb_hrdata <= core_rdata;
            end
          end
        end
        ERROR: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end
      endcase
    end
  end

  // Register and core access
  assign register_write   = (state == REGISTER) && write_q;
  assign register_address = address_q[2:0];
  assign core_request     = (state == CORE);
  assign core_write       = write_q;
  assign core_address     = address_q;

endmodule
