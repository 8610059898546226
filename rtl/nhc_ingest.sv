module nhc_ingest
  import nhc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic                  ready_reset,
  input  logic                  scan_en,

  input  logic [BEAT_WIDTH-1:0] ingest_data,
  input  logic                  ingest_valid,
  output logic                  ingest_ready,

  output logic                  beat_valid,
  output logic [BEAT_WIDTH-1:0] beat_data,
  input  logic                  beat_take,

  output logic                  stall_cycle
);

  localparam int SELECT_COPIES = 8;
  localparam int COPY_WIDTH = BEAT_WIDTH / SELECT_COPIES;

  logic                  ready_q;
  logic                  ready_hold_q;
  logic                  ready_forced_q;
  logic                  ready_next;
  logic                  accept;

  logic                  pin_valid_q;
  logic [BEAT_WIDTH-1:0] pin_data_q;

  logic [1:0]            skid_count_q;
  logic [1:0]            skid_count_next;
  logic                  skid_write_q;
  logic                  skid_empty;
  logic                  skid_push;
  logic                  skid_pop;
  logic [1:0]            skid_load;
  logic [1:0]            skid_clk;
  logic [SELECT_COPIES-1:0] bypass_q;
  logic [SELECT_COPIES-1:0] read_select_q;

  logic                  stall_q;

  // pin registers
  assign accept = ingest_valid && ready_q;

  always_ff @(posedge core_clk) begin
    pin_data_q <= ingest_data;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= accept;
    end
  end

  // skid buffer, bypassed while empty
  assign skid_empty = skid_count_q == 2'd0;
  assign skid_push = pin_valid_q && !(skid_empty && beat_take);
  assign skid_pop = !skid_empty && beat_take;
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_skid
    assign skid_load[entry] = skid_push && (skid_write_q == entry[0]);

    nhc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (skid_load[entry]),
      .scan_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    logic [BEAT_WIDTH-1:0] data_q;

    always_ff @(posedge skid_clk[entry]) begin
      data_q <= pin_data_q;
    end
  end

  // Each group of beat bits has its own copy of the output selects, so that
  // no select net spans the ingest row. The copies are kept from merging.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : gen_select
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (reset) begin
        bypass_q[copy] <= 1'b1;
        read_select_q[copy] <= 1'b0;
      end else begin
        bypass_q[copy] <= skid_count_next == 2'd0;
        if (skid_pop) begin
          read_select_q[copy] <= !read_select_q[copy];
        end
      end
    end

    assign beat_data[copy*COPY_WIDTH +: COPY_WIDTH] = bypass_q[copy] ? pin_data_q[copy*COPY_WIDTH +: COPY_WIDTH] :
                                                      read_select_q[copy] ? gen_skid[1].data_q[copy*COPY_WIDTH +: COPY_WIDTH] :
                                                      gen_skid[0].data_q[copy*COPY_WIDTH +: COPY_WIDTH];
  end

  assign beat_valid = pin_valid_q || !skid_empty;

  // ready stays high while the skid and the pin register can hold every beat in flight
  assign ready_next = (skid_count_next == 2'd0) || ((skid_count_next == 2'd1) && !accept);

  // ready is released one edge after the logic behind it
  always_ff @(posedge core_clk) begin
    ready_hold_q <= reset;
    ready_forced_q <= reset || ready_hold_q;
  end

  always_ff @(posedge core_clk) begin
    if (ready_reset || reset || ready_hold_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign ingest_ready = ready_q;

  // stall cycles, not counting those in which reset holds ready low
  always_ff @(posedge core_clk) begin
    if (reset) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= ingest_valid && !ready_q && !ready_forced_q;
    end
  end

  assign stall_cycle = stall_q;

endmodule
