module nhc_ring_handshake (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  // ring side
  input  logic        ring_request,
  input  logic        ring_request_write,
  input  logic [7:0]  ring_request_addr,
  input  logic [31:0] ring_request_data,
  output logic        ring_idle,
  output logic        ring_response,
  output logic [31:0] ring_response_data,
  output logic        ring_response_error,

  // core side
  output logic        core_request,
  output logic        core_request_write,
  output logic [7:0]  core_request_addr,
  output logic [31:0] core_request_data,
  input  logic        core_response,
  input  logic [31:0] core_response_data,
  input  logic        core_response_error
);

  logic        ring_req_q;
  logic        ring_write_q;
  logic [7:0]  ring_addr_q;
  logic [31:0] ring_data_q;
  logic        ring_ack_sync;
  logic        ring_response_q;
  logic [31:0] ring_response_data_q;
  logic        ring_response_error_q;

  logic        core_req_sync;
  logic        core_busy_q;
  logic        core_ack_q;
  logic        core_request_q;
  logic        core_write_q;
  logic [7:0]  core_addr_q;
  logic [31:0] core_data_q;
  logic [31:0] core_response_data_q;
  logic        core_response_error_q;
  logic        core_start;

  // ring side request, held until the acknowledge is seen
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_req_q <= 1'b0;
    end else if (ring_request && ring_idle) begin
      ring_req_q <= 1'b1;
    end else if (ring_ack_sync) begin
      ring_req_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_request && ring_idle) begin
      ring_write_q <= ring_request_write;
      ring_addr_q <= ring_request_addr;
      ring_data_q <= ring_request_data;
    end
  end

  nhc_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack_q),
    .q   (ring_ack_sync)
  );

  // the response is stable in the core domain while the acknowledge is high
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_response_q <= 1'b0;
    end else begin
      ring_response_q <= ring_req_q && ring_ack_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_req_q && ring_ack_sync) begin
      ring_response_data_q <= core_response_data_q;
      ring_response_error_q <= core_response_error_q;
    end
  end

  // a new request waits for the acknowledge of the last one to fall
  assign ring_idle = !ring_req_q && !ring_ack_sync;
  assign ring_response = ring_response_q;
  assign ring_response_data = ring_response_data_q;
  assign ring_response_error = ring_response_error_q;

  // core side
  nhc_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (ring_req_q),
    .q   (core_req_sync)
  );

  assign core_start = core_req_sync && !core_busy_q && !core_ack_q;

  // a core reset in mid-access drops the acknowledge, so the access is made again
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_busy_q <= 1'b0;
      core_ack_q <= 1'b0;
      core_request_q <= 1'b0;
    end else begin
      core_request_q <= core_start;
      if (core_start) begin
        core_busy_q <= 1'b1;
      end else if (core_busy_q && core_response) begin
        core_busy_q <= 1'b0;
      end
      if (core_busy_q && core_response) begin
        core_ack_q <= 1'b1;
      end else if (!core_req_sync) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_start) begin
      core_write_q <= ring_write_q;
      core_addr_q <= ring_addr_q;
      core_data_q <= ring_data_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_busy_q && core_response) begin
      core_response_data_q <= core_response_data;
      core_response_error_q <= core_response_error;
    end
  end

  assign core_request = core_request_q;
  assign core_request_write = core_write_q;
  assign core_request_addr = core_addr_q;
  assign core_request_data = core_data_q;

endmodule
