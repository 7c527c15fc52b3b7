// Two-clock FIFO, dsp to pkt
module chn_cdc_fifo (
  input  logic        wclk,
  input  logic        wrst,
  input  logic        rclk,
  input  logic        rrst,
  input  logic        we,
  input  logic [63:0] wdata,
  input  logic [10:0] wtag,
  output logic        w_hold,
  output logic        w_full,
  output logic        r_avail,
  input  logic        r_pop,
  output logic        r_dvalid,
  output logic [63:0] r_data,
  output logic [10:0] r_tag
);

  // Write side
  logic [6:0]  w_ptr;
  logic [6:0]  w_gray;
  logic [6:0]  w_next;
  logic [6:0]  w_rgray;
  logic        w_wait;
  logic        w_flag;
  logic        w_ack;
  logic        w_peer_seen;
  logic        w_ack_seen;
  logic        w_write;
  logic [10:0] tags [64];

  // Read side
  logic [6:0]  r_ptr;
  logic [6:0]  r_gray;
  logic [6:0]  r_next;
  logic [6:0]  r_wgray;
  logic        r_wait;
  logic        r_flag;
  logic        r_ack;
  logic        r_peer_seen;
  logic        r_ack_seen;
  logic        r_hold;
  logic        r_read;

  // The handshake synchronizers stay out of reset, so that a side leaving reset sees the
  // other side's true levels and never takes a stale acknowledge for a new one.
  chn_sync #(.WIDTH(2)) u_w_handshake (
    .clk (wclk),
    .rst (1'b0),
    .d   ({r_flag, r_ack}),
    .q   ({w_peer_seen, w_ack_seen})
  );

  chn_sync #(.WIDTH(2)) u_r_handshake (
    .clk (rclk),
    .rst (1'b0),
    .d   ({w_flag, w_ack}),
    .q   ({r_peer_seen, r_ack_seen})
  );

  // Bring each Gray pointer across, cleared while either side holds
  chn_sync #(.WIDTH(7)) u_w_rgray (
    .clk (wclk),
    .rst (w_hold),
    .d   (r_gray),
    .q   (w_rgray)
  );

  chn_sync #(.WIDTH(7)) u_r_wgray (
    .clk (rclk),
    .rst (r_hold),
    .d   (w_gray),
    .q   (r_wgray)
  );

  // Write when not full and no hold is up
  assign w_hold  = wrst | w_wait | w_flag | w_peer_seen;
  assign w_full  = (w_gray == {~w_rgray[6:5], w_rgray[4:0]});
  assign w_write = we & ~w_full & ~w_hold;
  assign w_next  = w_ptr + 7'd1;

  // Advance the write pointer
  always_ff @(posedge wclk) begin
    if (wrst || w_peer_seen) begin
      w_ptr <= '0;
    end else if (w_write) begin
      w_ptr <= w_next;
    end
  end

  // The Gray pointer keeps its value through the write reset and is cleared only once the reader
  // ignores it, because a jump of several bits must never reach the reader's synchronizer.
  always_ff @(posedge wclk) begin
    if ((w_flag && w_ack_seen) || w_peer_seen) begin
      w_gray <= '0;
    end else if (w_write) begin
      w_gray <= w_next ^ (w_next >> 1);
    end
  end

  // Ask for a handshake at every write reset
  always_ff @(posedge wclk) begin
    if (wrst) begin
      w_wait <= 1'b1;
    end else if (w_flag) begin
      w_wait <= 1'b0;
    end
  end

  // Raise the flag only while no acknowledge stands, so that an acknowledge of an earlier flag is
  // never taken for this one. A raised flag stays up until the reset ends, as the reader keeps
  // itself cleared while it sees the flag, and falls once acknowledged.
  always_ff @(posedge wclk) begin
    if (w_ack_seen && (!wrst || !w_flag)) begin
      w_flag <= 1'b0;
    end else if (wrst || w_wait) begin
      w_flag <= 1'b1;
    end
  end

  // Acknowledge the reader's flag. The acknowledge has no reset, so that it falls only when this
  // side has seen the flag fall, and the reader can trust a low acknowledge.
  always_ff @(posedge wclk) begin
    w_ack <= w_peer_seen;
  end

  // Store tags beside the macro
  always_ff @(posedge wclk) begin
    if (w_write) begin
      tags[w_ptr[5:0]] <= wtag;
    end
  end

  // A read of an address needs its write to have crossed, and a write to it needs that read to
  // have crossed back, so the macro never reads and writes one address at once.
  chn_regfile_64x64 u_words (
    .wclk  (wclk),
    .we    (w_write),
    .waddr (w_ptr[5:0]),
    .wdata (wdata),
    .rclk  (rclk),
    .re    (r_read),
    .raddr (r_ptr[5:0]),
    .rdata (r_data)
  );

  // Read when a word stands and no hold is up
  assign r_hold  = rrst | r_wait | r_flag | r_peer_seen;
  assign r_avail = ~r_hold & (r_wgray != r_gray);
  assign r_read  = r_pop & r_avail;
  assign r_next  = r_ptr + 7'd1;

  // Advance the read pointer
  always_ff @(posedge rclk) begin
    if (rrst || r_peer_seen) begin
      r_ptr <= '0;
    end else if (r_read) begin
      r_ptr <= r_next;
    end
  end

  // Keep the Gray pointer through the read reset, as on the write side
  always_ff @(posedge rclk) begin
    if ((r_flag && r_ack_seen) || r_peer_seen) begin
      r_gray <= '0;
    end else if (r_read) begin
      r_gray <= r_next ^ (r_next >> 1);
    end
  end

  // Ask for a handshake at every read reset
  always_ff @(posedge rclk) begin
    if (rrst) begin
      r_wait <= 1'b1;
    end else if (r_flag) begin
      r_wait <= 1'b0;
    end
  end

  // Raise and drop the flag as on the write side
  always_ff @(posedge rclk) begin
    if (r_ack_seen && (!rrst || !r_flag)) begin
      r_flag <= 1'b0;
    end else if (rrst || r_wait) begin
      r_flag <= 1'b1;
    end
  end

  // Acknowledge the writer's flag, with no reset as on the write side
  always_ff @(posedge rclk) begin
    r_ack <= r_peer_seen;
  end

  // Mark the word that the macro returns
  always_ff @(posedge rclk) begin
    if (rrst) begin
      r_dvalid <= 1'b0;
    end else begin
      r_dvalid <= r_read;
    end
  end

  // Take the tag with its word
  always_ff @(posedge rclk) begin
    if (r_read) begin
      r_tag <= tags[r_ptr[5:0]];
    end
  end

endmodule
