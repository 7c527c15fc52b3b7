// Payload bank with write buffer
module chn_pkt_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst,

  // Link read, which goes first
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,

  // Write request
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_taken,

  // Write issued to the port this cycle
  output logic        write_issue
);

  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [63:0] pending_data;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;

  // Hold one write while the link reads. A write is taken only into an empty
  // entry, so that the writer's stall does not wait for this cycle's read.
  assign write_issue = pending_valid && !read_enable;
  assign write_taken = write_valid && write_bank == BANK && !pending_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_taken || (pending_valid && !write_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (write_taken) begin
      pending_address <= write_address;
      pending_data <= write_data;
    end
  end

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= read_enable || write_issue;
      port_write <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= read_enable ? read_address : pending_address;
  end

  // The entry drives the write data itself. It takes a new write only once
  // empty, so it holds its data through the cycle in which the macro writes.
  chn_ram_256x64 u_ram (
    .clk   (clk),
    .ce    (port_enable),
    .we    (port_write),
    .addr  (port_address),
    .wdata (pending_data),
    .rdata (read_data)
  );

endmodule
