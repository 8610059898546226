module nhc_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_write,
  output logic        ring_in_done,
  output logic        ring_in_error,
  output logic [3:0]  ring_in_node,
  output logic [7:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_write,
  input  logic        ring_out_done,
  input  logic        ring_out_error,
  input  logic [3:0]  ring_out_node,
  input  logic [7:0]  ring_out_addr,
  input  logic [31:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import nhc_ref_model::*;
  import nhc_bench_pkg::*;

  int reset_edges;
  bit trace;

  initial begin
    trace = $test$plusargs("ring_trace");
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_done = 1'b0;
    ring_in_error = 1'b0;
    ring_in_node = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    reset_edges = 0;
  end

  // the ring's outputs are sampled at the rising edge, and a packet is presented from the falling edge before the edge that takes it
  always @(posedge ring_clk) begin
    ring_packet_t item;
    if (!ring_rst_n) reset_edges++;
    else reset_edges = 0;
    if (ring.armed && ring_out_valid === 1'b1) begin
      if (reset_edges >= 4) fail($sformatf("ring_out_valid is 1 at ring_clk edge %0d of the ring reset", reset_edges));
      item.write = ring_out_write;
      item.done = ring_out_done;
      item.error = ring_out_error;
      item.node = ring_out_node;
      item.addr = ring_out_addr;
      item.data = ring_out_data;
      item.at = $realtime;
      ring.seen.push_back(item);
      if (trace) note($sformatf("ring out: %s node %0d address %02h data %08h done %0d error %0d", item.write ? "write" : "read",
                                item.node, item.addr, item.data, item.done, item.error));
    end
    ring_ticks++;
  end

  always @(negedge ring_clk) begin
    if (trace && ring.drive_valid) note($sformatf("ring in: %s node %0d address %02h data %08h", ring.drive_packet.write ? "write" : "read",
                                                ring.drive_packet.node, ring.drive_packet.addr, ring.drive_packet.data));
    ring_in_valid <= ring.drive_valid;
    ring_in_write <= ring.drive_valid && ring.drive_packet.write;
    ring_in_done <= ring.drive_valid && ring.drive_packet.done;
    ring_in_error <= ring.drive_valid && ring.drive_packet.error;
    ring_in_node <= ring.drive_valid ? ring.drive_packet.node : 4'd0;
    ring_in_addr <= ring.drive_valid ? ring.drive_packet.addr : 8'd0;
    ring_in_data <= ring.drive_valid ? ring.drive_packet.data : 32'd0;
  end

endmodule
