module nhc_top_registers
  import nhc_pkg::*;
#(
  parameter int BANKS = NUM_BANKS
) (
  input  logic                  core_clk,
  input  logic                  reset,

  // accesses from the ring node
  input  logic                  request,
  input  logic                  request_write,
  input  logic [7:0]            request_addr,
  input  logic [31:0]           request_data,
  output logic                  response,
  output logic [31:0]           response_data,
  output logic                  response_error,

  // settings
  output logic [15:0]           unit_blocks,
  output logic [4:0]            drive_limit [NUM_PORTS],
  output logic                  lba_write,
  output logic [PORT_WIDTH-1:0] lba_write_drive,
  output logic                  lba_write_high,
  output logic [31:0]           lba_write_data,

  // status
  input  logic                  stall_cycle,
  input  logic                  unit_waiting,
  input  logic                  bank_stall_seen,
  input  logic [5:0]            free_banks,
  input  logic [SEQ_WIDTH-1:0]  units_started,
  input  logic [LBA_WIDTH-1:0]  drive_lba [NUM_PORTS],
  input  logic [4:0]            drive_units [NUM_PORTS],
  input  logic [BANKS-1:0]      owner_valid,
  input  logic [PORT_WIDTH-1:0] owner_port [BANKS]
);

  localparam int OWNER_REGISTERS = (BANKS + 7) / 8;
  localparam int STALL_PARTS = 4;

  // read groups, one select bit each
  localparam int READ_ID = 0;
  localparam int READ_UNIT_BLOCKS = 1;
  localparam int READ_STATUS = 2;
  localparam int READ_FREE_BANKS = 3;
  localparam int READ_UNITS_LO = 4;
  localparam int READ_UNITS_HI = 5;
  localparam int READ_STALL_CYCLES = 6;
  localparam int READ_LBA_LO = 7;
  localparam int READ_LBA_HI = 8;
  localparam int READ_DRIVE_LIMIT = 9;
  localparam int READ_DRIVE_UNITS = 10;
  localparam int READ_OWNER = 11;
  localparam int READ_GROUPS = 12;

  logic                  request_q;
  logic                  write_q;
  logic [7:0]            addr_q;
  logic [31:0]           data_q;

  logic [15:0]           unit_blocks_q;
  logic [4:0]            drive_limit_q [NUM_PORTS];
  logic [4:0]            limit_written;
  logic [STALL_PARTS-1:0][7:0] stall_cycles_q;
  logic [STALL_PARTS-2:0] stall_full_q;
  logic [STALL_PARTS-1:0] stall_carry;
  logic [4*8*OWNER_REGISTERS-1:0] owner_nibbles;
  logic [PORT_WIDTH-1:0] lba_drive;

  logic [READ_GROUPS-1:0] read_select;
  logic                  known;
  logic [READ_GROUPS-1:0] read_select_q;
  logic                  known_q;
  logic [31:0]           read_value;
  logic                  response_q;
  logic [31:0]           response_data_q;
  logic                  response_error_q;

  // access register, one long haul from the ring node
  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request;
    end
  end

  // The read is decoded as the access is taken, so that the response
  // register sees only an AND-OR of the selected group. A write selects none.
  always_comb begin
    read_select = '0;
    known = 1'b1;
    if (request_addr == 8'h00) begin
      read_select[READ_ID] = 1'b1;
    end else if (request_addr == 8'h01) begin
      read_select[READ_UNIT_BLOCKS] = 1'b1;
    end else if (request_addr == 8'h02) begin
      read_select[READ_STATUS] = 1'b1;
    end else if (request_addr == 8'h03) begin
      read_select[READ_FREE_BANKS] = 1'b1;
    end else if (request_addr == 8'h04) begin
      read_select[READ_UNITS_LO] = 1'b1;
    end else if (request_addr == 8'h05) begin
      read_select[READ_UNITS_HI] = 1'b1;
    end else if (request_addr == 8'h06) begin
      read_select[READ_STALL_CYCLES] = 1'b1;
    end else if ((request_addr >= 8'h08) && (request_addr < 8'h18) && !request_addr[0]) begin
      read_select[READ_LBA_LO] = 1'b1;
    end else if ((request_addr >= 8'h08) && (request_addr < 8'h18)) begin
      read_select[READ_LBA_HI] = 1'b1;
    end else if ((request_addr >= 8'h18) && (request_addr < 8'h20)) begin
      read_select[READ_DRIVE_LIMIT] = 1'b1;
    end else if ((request_addr >= 8'h20) && (request_addr < 8'h28)) begin
      read_select[READ_DRIVE_UNITS] = 1'b1;
    end else if ((request_addr >= 8'h28) && (request_addr < 8'h28 + 8'(OWNER_REGISTERS))) begin
      read_select[READ_OWNER] = 1'b1;
    end else begin
      known = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request) begin
      write_q <= request_write;
      addr_q <= request_addr;
      data_q <= request_data;
      read_select_q <= request_write ? '0 : read_select;
      known_q <= known;
    end
  end

  // settings
  always_comb begin
    if (data_q[4:0] == 5'd0) begin
      limit_written = 5'd1;
    end else if (data_q[4:0] > 5'd16) begin
      limit_written = 5'd16;
    end else begin
      limit_written = data_q[4:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      unit_blocks_q <= 16'd16;
    end else if (request_q && write_q && (addr_q == 8'h01)) begin
      unit_blocks_q <= data_q[15:0];
    end
  end

  for (genvar drive = 0; drive < NUM_PORTS; drive++) begin : gen_limit
    always_ff @(posedge core_clk) begin
      if (reset) begin
        drive_limit_q[drive] <= 5'd4;
      end else if (request_q && write_q && (addr_q == 8'h18 + 8'(drive))) begin
        drive_limit_q[drive] <= limit_written;
      end
    end
  end

  // drive d has its halves at 08h + 2d and 09h + 2d
  assign lba_drive = {addr_q[4], addr_q[2:1]};
  assign lba_write = request_q && write_q && (addr_q >= 8'h08) && (addr_q < 8'h18);
  assign lba_write_drive = lba_drive;
  assign lba_write_high = addr_q[0];
  assign lba_write_data = data_q;

  // stall counter in bytes, each stepping when every byte below it is full
  assign stall_carry[0] = 1'b1;

  for (genvar part = 1; part < STALL_PARTS; part++) begin : gen_stall_carry
    assign stall_carry[part] = &stall_full_q[part-1:0];
  end

  for (genvar part = 0; part < STALL_PARTS; part++) begin : gen_stall
    always_ff @(posedge core_clk) begin
      if (reset) begin
        stall_cycles_q[part] <= '0;
      end else if (stall_cycle && stall_carry[part]) begin
        stall_cycles_q[part] <= stall_cycles_q[part] + 1'b1;
      end
    end

    if (part < STALL_PARTS - 1) begin : gen_full
      always_ff @(posedge core_clk) begin
        if (reset) begin
          stall_full_q[part] <= 1'b0;
        end else if (stall_cycle && stall_carry[part]) begin
          stall_full_q[part] <= stall_cycles_q[part] == 8'hFE;
        end
      end
    end
  end

  // owner table, a nibble for each bank
  always_comb begin
    owner_nibbles = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      owner_nibbles[4*bank +: 4] = owner_valid[bank] ? {1'b1, owner_port[bank]} : 4'd0;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    read_value = read_value | ({16'd0, 8'(NUM_PORTS), 8'(BANKS)} & {32{read_select_q[READ_ID]}});
    read_value = read_value | ({16'd0, unit_blocks_q} & {32{read_select_q[READ_UNIT_BLOCKS]}});
    read_value = read_value | ({30'd0, bank_stall_seen, unit_waiting} & {32{read_select_q[READ_STATUS]}});
    read_value = read_value | ({26'd0, free_banks} & {32{read_select_q[READ_FREE_BANKS]}});
    read_value = read_value | (units_started[31:0] & {32{read_select_q[READ_UNITS_LO]}});
    read_value = read_value | ({16'd0, units_started[SEQ_WIDTH-1:32]} & {32{read_select_q[READ_UNITS_HI]}});
    read_value = read_value | (stall_cycles_q & {32{read_select_q[READ_STALL_CYCLES]}});
    read_value = read_value | (drive_lba[lba_drive][31:0] & {32{read_select_q[READ_LBA_LO]}});
    read_value = read_value | ({16'd0, drive_lba[lba_drive][LBA_WIDTH-1:32]} & {32{read_select_q[READ_LBA_HI]}});
    read_value = read_value | ({27'd0, drive_limit_q[addr_q[2:0]]} & {32{read_select_q[READ_DRIVE_LIMIT]}});
    read_value = read_value | ({27'd0, drive_units[addr_q[2:0]]} & {32{read_select_q[READ_DRIVE_UNITS]}});
    read_value = read_value | (owner_nibbles[32 * addr_q[$clog2(OWNER_REGISTERS + 1)-1:0] +: 32] & {32{read_select_q[READ_OWNER]}});
  end

  // response, one long haul back to the ring node
  always_ff @(posedge core_clk) begin
    if (reset) begin
      response_q <= 1'b0;
    end else begin
      response_q <= request_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_q) begin
      response_data_q <= read_value;
      response_error_q <= !known_q;
    end
  end

  assign response = response_q;
  assign response_data = response_data_q;
  assign response_error = response_error_q;
  assign unit_blocks = unit_blocks_q;
  assign drive_limit = drive_limit_q;

endmodule
