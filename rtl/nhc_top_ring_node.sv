module nhc_top_ring_node
  import nhc_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         core_clk,
  input  logic         core_reset,

  // ring
  input  ring_packet_t ring_in,
  output ring_packet_t ring_out,

  // accesses in the core domain
  output logic         request,
  output logic         request_write,
  output logic [7:0]   request_addr,
  output logic [31:0]  request_data,
  input  logic         response,
  input  logic [31:0]  response_data,
  input  logic         response_error
);

  logic         take;
  logic         send;
  logic         held_q;
  logic         served_q;
  logic         packet_write_q;
  logic         packet_error_q;
  logic [RING_NODE_WIDTH-1:0] packet_node_q;
  logic [RING_ADDR_WIDTH-1:0] packet_addr_q;
  logic [RING_DATA_WIDTH-1:0] packet_data_q;
  ring_packet_t out_q;
  logic         handshake_idle;
  logic         handshake_response;
  logic [31:0]  handshake_data;
  logic         handshake_error;

  // a packet for this node is held until its access is made. It leaves only
  // into an empty slot, so passing packets are never delayed.
  assign take = ring_in.valid && !ring_in.done && (ring_in.node == RING_NODE_WIDTH'(TOP_NODE)) && !held_q && handshake_idle;
  assign send = held_q && served_q && !ring_in.valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      held_q <= 1'b0;
      served_q <= 1'b0;
    end else begin
      if (take) begin
        held_q <= 1'b1;
      end else if (send) begin
        held_q <= 1'b0;
      end
      if (handshake_response) begin
        served_q <= 1'b1;
      end else if (send) begin
        served_q <= 1'b0;
      end
    end
  end

  // held packet, sent on with done set and, for a read, the value
  always_ff @(posedge ring_clk) begin
    if (take) begin
      packet_write_q <= ring_in.write;
      packet_node_q <= ring_in.node;
      packet_addr_q <= ring_in.addr;
      packet_data_q <= ring_in.data;
    end else if (handshake_response && !packet_write_q) begin
      packet_data_q <= handshake_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (handshake_response) begin
      packet_error_q <= handshake_error;
    end
  end

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_q.valid <= 1'b0;
    end else begin
      out_q.valid <= (ring_in.valid && !take) || send;
    end
  end

  // The ring reset clears every field of the output register, as in the
  // partitions' nodes, so that no ring output is unknown after reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_q.write <= 1'b0;
      out_q.done <= 1'b0;
      out_q.error <= 1'b0;
      out_q.node <= '0;
      out_q.addr <= '0;
      out_q.data <= '0;
    end else if (send) begin
      out_q.write <= packet_write_q;
      out_q.done <= 1'b1;
      out_q.error <= packet_error_q;
      out_q.node <= packet_node_q;
      out_q.addr <= packet_addr_q;
      out_q.data <= packet_data_q;
    end else if (ring_in.valid) begin
      out_q.write <= ring_in.write;
      out_q.done <= ring_in.done;
      out_q.error <= ring_in.error;
      out_q.node <= ring_in.node;
      out_q.addr <= ring_in.addr;
      out_q.data <= ring_in.data;
    end
  end

  assign ring_out = out_q;

  nhc_ring_handshake u_handshake (
    .ring_clk            (ring_clk),
    .ring_reset          (ring_reset),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .ring_request        (take),
    .ring_request_write  (ring_in.write),
    .ring_request_addr   (ring_in.addr),
    .ring_request_data   (ring_in.data),
    .ring_idle           (handshake_idle),
    .ring_response       (handshake_response),
    .ring_response_data  (handshake_data),
    .ring_response_error (handshake_error),
    .core_request        (request),
    .core_request_write  (request_write),
    .core_request_addr   (request_addr),
    .core_request_data   (request_data),
    .core_response       (response),
    .core_response_data  (response_data),
    .core_response_error (response_error)
  );

endmodule
