// Register port and cfg registers
module chn_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  input  logic        dsp_in_reset,
  input  logic        pkt_in_reset,
  output logic        dsp_req,
  output logic        dsp_we,
  output logic [15:0] dsp_addr,
  output logic [31:0] dsp_wdata,
  input  logic        dsp_done,
  input  logic        dsp_err,
  input  logic [31:0] dsp_rdata,
  output logic        pkt_req,
  output logic        pkt_we,
  output logic [15:0] pkt_addr,
  output logic [31:0] pkt_wdata,
  input  logic        pkt_done,
  input  logic        pkt_err,
  input  logic [31:0] pkt_rdata,
  output logic        ctrl_enable,
  output logic        ctrl_coef_set,
  output logic        ctrl_map_set
);

  localparam logic [31:0] ID = 32'h43484E01;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    BRIDGE,
    ACK
  } state_t;

  state_t      state;
  logic        write;
  logic [15:0] address;
  logic [31:0] data;
  logic [2:0]  ctrl;
  logic [1:0]  reset_seen;
  logic [31:0] scratch;

  // Decoded access
  logic        cfg_space;
  logic        dsp_space;
  logic        pkt_space;
  logic        local_hit;
  logic        local_err;
  logic [31:0] local_rdata;
  logic        clear_seen;
  logic        bridge_err;
  logic [31:0] bridge_rdata;

  // Hold the request while it is served
  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req) begin
      write   <= reg_we;
      address <= reg_addr;
      data    <= reg_wdata;
    end
  end

  assign dsp_we    = write;
  assign dsp_addr  = address;
  assign dsp_wdata = data;
  assign pkt_we    = write;
  assign pkt_addr  = address;
  assign pkt_wdata = data;

  // Decode the address
  assign cfg_space = (address[15:12] == 4'h0);
  assign dsp_space = (address[15:12] == 4'h1);
  assign pkt_space = (address[15:12] == 4'h2);
  assign local_hit = cfg_space & (address[11:2] == '0);

  // Read and refuse local registers
  always_comb begin
    local_rdata = '0;
    local_err   = 1'b0;
    case (address[1:0])
      2'd0: begin
        local_rdata = ID;
        local_err   = write;
      end
      2'd1: begin
        local_rdata = {29'd0, ctrl};
      end
      2'd2: begin
        local_rdata = {22'd0, pkt_in_reset, dsp_in_reset, 6'd0, reset_seen};
      end
      default: begin
        local_rdata = scratch;
      end
    endcase
  end

  // Take the outcome of the bridge in use
  assign bridge_err   = dsp_req ? dsp_err : pkt_err;
  assign bridge_rdata = dsp_req ? dsp_rdata : pkt_rdata;

  // Serve the access and answer with the four-phase handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      dsp_req   <= 1'b0;
      pkt_req   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (dsp_space) begin
            state   <= BRIDGE;
            dsp_req <= 1'b1;
          end else if (pkt_space) begin
            state   <= BRIDGE;
            pkt_req <= 1'b1;
          end else begin
            state     <= ACK;
            reg_ack   <= 1'b1;
            reg_err   <= ~local_hit | local_err;
            reg_rdata <= (local_hit && !write) ? local_rdata : '0;
          end
        end
        BRIDGE: begin
          if ((dsp_req && dsp_done) || (pkt_req && pkt_done)) begin
            state     <= ACK;
            dsp_req   <= 1'b0;
            pkt_req   <= 1'b0;
            reg_ack   <= 1'b1;
            reg_err   <= bridge_err;
            reg_rdata <= (write || bridge_err) ? '0 : bridge_rdata;
          end
        end
        default: begin
          if (!reg_req) begin
            state   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Write CTRL and SCRATCH
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl    <= '0;
      scratch <= '0;
    end else if (state == ACCESS && local_hit && write) begin
      if (address[1:0] == 2'd1) begin
        ctrl <= data[2:0];
      end
      if (address[1:0] == 2'd3) begin
        scratch <= data;
      end
    end
  end

  // Keep each reset seen until software clears it. A reset still present wins over both the clear
  // and the cfg reset, so that a target reset overlapping a cfg reset is still reported.
  assign clear_seen = (state == ACCESS) & local_hit & write & (address[1:0] == 2'd2);

  always_ff @(posedge clk) begin
    reset_seen[0] <= dsp_in_reset | (reset_seen[0] & ~rst & ~(clear_seen & data[0]));
    reset_seen[1] <= pkt_in_reset | (reset_seen[1] & ~rst & ~(clear_seen & data[1]));
  end

  assign ctrl_enable   = ctrl[0];
  assign ctrl_coef_set = ctrl[1];
  assign ctrl_map_set  = ctrl[2];

endmodule
