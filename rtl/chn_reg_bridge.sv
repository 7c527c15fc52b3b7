// Register bridge, cfg to one target domain
module chn_reg_bridge (
  input  logic        c_clk,
  input  logic        c_rst,
  input  logic        t_clk,
  input  logic        t_rst,
  input  logic        c_req,
  input  logic        c_we,
  input  logic [15:0] c_addr,
  input  logic [31:0] c_wdata,
  input  logic        t_in_reset,
  output logic        c_done,
  output logic        c_err,
  output logic [31:0] c_rdata,
  output logic        tgt_req,
  output logic        tgt_we,
  output logic [15:0] tgt_addr,
  output logic [31:0] tgt_wdata,
  input  logic        tgt_done,
  input  logic        tgt_err,
  input  logic [31:0] tgt_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETRY,
    DONE
  } state_t;

  // cfg side
  state_t      state;
  logic        level;
  logic        ack_seen;

  // target side
  logic        level_seen;
  logic        armed;
  logic        busy;
  logic        ack;
  logic        take;
  logic        t_err;
  logic [31:0] t_rdata;

  // Both level synchronizers stay out of reset, so that a side leaving reset sees the other
  // side's true level and never takes an old level for a new edge.
  chn_sync u_level (
    .clk (t_clk),
    .rst (1'b0),
    .d   (level),
    .q   (level_seen)
  );

  chn_sync u_ack (
    .clk (c_clk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_seen)
  );

  // Issue, withdraw and reissue the request level. A new level rises only once the acknowledge
  // of the last one is seen low. The target clock must run at least twice as fast as the cfg
  // clock, as in functional mode, so that the target sees every withdrawn level low before it
  // could answer it.
  always_ff @(posedge c_clk) begin
    if (c_rst) begin
      state <= IDLE;
      level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (c_req && t_in_reset) begin
            state <= DONE;
          end else if (c_req && !ack_seen) begin
            state <= REQUEST;
            level <= 1'b1;
          end
        end
        REQUEST: begin
          if (t_in_reset) begin
            state <= RETRY;
            level <= 1'b0;
          end else if (ack_seen) begin
            state <= DONE;
            level <= 1'b0;
          end
        end
        RETRY: begin
          if (!t_in_reset && !ack_seen) begin
            state <= REQUEST;
            level <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the outcome, or refuse an access that starts while the target is in reset
  always_ff @(posedge c_clk) begin
    if (state == IDLE) begin
      c_err   <= 1'b1;
      c_rdata <= '0;
    end else if (state == REQUEST && ack_seen) begin
      c_err   <= t_err;
      c_rdata <= t_rdata;
    end
  end

  assign c_done = (state == DONE);

  // Arm on a low level seen after the target reset, so that a request standing across that
  // reset is never taken as a new one
  assign take = level_seen & armed & ~busy;

  always_ff @(posedge t_clk) begin
    if (t_rst) begin
      armed <= 1'b0;
    end else if (!level_seen) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end
  end

  // Present the access to the target for one cycle
  always_ff @(posedge t_clk) begin
    if (t_rst) begin
      tgt_req <= 1'b0;
      busy    <= 1'b0;
    end else begin
      tgt_req <= take;
      if (take) begin
        busy <= 1'b1;
      end else if (tgt_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Hold the access for the target
  always_ff @(posedge t_clk) begin
    if (take) begin
      tgt_we    <= c_we;
      tgt_addr  <= c_addr;
      tgt_wdata <= c_wdata;
    end
  end

  // Hold the outcome for the cfg side
  always_ff @(posedge t_clk) begin
    if (tgt_done) begin
      t_err   <= tgt_err;
      t_rdata <= tgt_rdata;
    end
  end

  // Acknowledge a finished access only if its level stood throughout, and drop the acknowledge
  // once the level is seen low. A level that fell meanwhile belonged to an attempt that the cfg
  // side has withdrawn, and its acknowledge would be taken for the next one.
  always_ff @(posedge t_clk) begin
    if (t_rst) begin
      ack <= 1'b0;
    end else if (busy && tgt_done) begin
      ack <= level_seen & ~armed;
    end else if (!level_seen && !busy) begin
      ack <= 1'b0;
    end
  end

endmodule
