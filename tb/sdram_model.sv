`timescale 1ns/1ps
module sdram_model #(
  parameter real ACCESS_TIME = 5.4,
  parameter real HOLD_TIME = 2.7,
  parameter real RETURN_DELAY = 0.0,
  parameter real POWER_UP_WAIT = 200000.0,
  parameter integer T_RCD = 3,
  parameter integer T_RP = 3,
  parameter integer T_RAS = 6,
  parameter integer T_RC = 9,
  parameter integer T_RRD = 2,
  parameter integer T_WR = 2,
  parameter integer T_RFC = 10,
  parameter integer T_MRD = 2,
  parameter integer REFRESH_GAP = 2184,
  parameter real REFRESH_WINDOW = 64000000.0,
  parameter integer REFRESH_ROWS = 8192,
  parameter integer INIT_REFRESHES = 2,
  parameter real KNOWN_AFTER = 20000.0
) (
  input clk,
  input cke,
  input cs_n,
  input ras_n,
  input cas_n,
  input we_n,
  input [1:0] ba,
  input [12:0] a,
  inout [31:0] dq,
  input [3:0] dqm
);

  localparam integer BURST = 8;

  bit [31:0] mem [0:16777215];

  integer errors;
  integer messages;
  longint cycle;

  // bank state
  reg bank_active [0:3];
  reg [12:0] bank_row [0:3];
  longint last_activate [0:3];
  longint last_precharge [0:3];
  longint write_done [0:3];
  longint read_done [0:3];
  longint last_activate_any;
  longint last_refresh;
  longint last_mode;

  // initialization
  integer init_state;
  integer init_refreshes;
  reg mode_loaded;
  integer cas_latency;
  integer read_latency;
  integer read_delay;
  realtime last_refresh_time;
  realtime refresh_times [0:8191];
  integer refresh_count;
  reg refresh_gap_reported;
  longint periodic_refreshes;
  longint periodic_gap_max;
  longint first_periodic_gap;

  // bursts
  longint burst_end;
  reg burst_write;
  integer write_bank;
  reg [12:0] write_row;
  integer write_column;
  integer write_left;
  longint read_busy_until;

  // read pipeline, indexed by the edge at which the word is sampled
  reg [31:0] pipe_data [0:31];
  reg pipe_valid [0:31];
  reg [3:0] pipe_mask [0:31];

  reg [31:0] drive_data;
  reg [3:0] drive_enable;
  reg [31:0] chip_data;
  reg [3:0] chip_enable;

  // traffic per bank
  longint read_bytes [0:3];
  longint write_bytes [0:3];
  longint commands;

  integer i;

  initial begin
    errors = 0;
    messages = 0;
    cycle = 0;
    for (i = 0; i < 4; i = i + 1) begin
      bank_active[i] = 1'b0;
      bank_row[i] = 0;
      last_activate[i] = -1000;
      last_precharge[i] = -1000;
      write_done[i] = -1000;
      read_done[i] = -1000;
      read_bytes[i] = 0;
      write_bytes[i] = 0;
    end
    for (i = 0; i < 32; i = i + 1) begin
      pipe_valid[i] = 1'b0;
      pipe_mask[i] = 4'h0;
      pipe_data[i] = 32'h0;
    end
    last_activate_any = -1000;
    last_refresh = -1000;
    last_mode = -1000;
    init_state = 0;
    init_refreshes = 0;
    mode_loaded = 1'b0;
    cas_latency = 3;
    // the read latency that the board presents to the controller: 5 with one capture flop at the
    // FPGA, 6 as with a capture register of two stages, made by holding the data back a cycle
    if (!$value$plusargs("sdram_read_latency=%d", read_latency))
      read_latency = 5;
    read_delay = read_latency - 5;
    refresh_count = 0;
    last_refresh_time = 0;
    refresh_gap_reported = 1'b0;
    periodic_refreshes = 0;
    periodic_gap_max = 0;
    first_periodic_gap = 0;
    burst_end = -1;
    burst_write = 1'b0;
    write_left = 0;
    read_busy_until = -1;
    drive_enable = 4'h0;
    drive_data = 32'h0;
    chip_enable = 4'h0;
    chip_data = 32'h0;
    commands = 0;
  end

  assign dq[7:0] = drive_enable[0] ? drive_data[7:0] : 8'bz;
  assign dq[15:8] = drive_enable[1] ? drive_data[15:8] : 8'bz;
  assign dq[23:16] = drive_enable[2] ? drive_data[23:16] : 8'bz;
  assign dq[31:24] = drive_enable[3] ? drive_data[31:24] : 8'bz;

  task automatic violation(input string text);
    errors = errors + 1;
    if (messages < 20)
      $display("sdram: error at %0t ns, cycle %0d: %s", $realtime, cycle, text);
    messages = messages + 1;
  endtask

  function automatic bit [23:0] word_index(input integer bank, input [12:0] row, input integer column);
    word_index = {bank[1:0], row, column[8:0]};
  endfunction

  // backdoor, byte addresses
  function automatic bit [31:0] backdoor_read(input bit [25:0] address);
    backdoor_read = mem[address[25:2]];
  endfunction

  task automatic backdoor_write(input bit [25:0] address, input bit [31:0] data);
    mem[address[25:2]] = data;
  endtask

  function automatic bit [63:0] backdoor_read64(input bit [25:0] address);
    backdoor_read64 = {mem[address[25:2] + 1], mem[address[25:2]]};
  endfunction

  task automatic backdoor_write64(input bit [25:0] address, input bit [63:0] data);
    mem[address[25:2]] = data[31:0];
    mem[address[25:2] + 1] = data[63:32];
  endtask

  task automatic check_common(input string name);
    if (cycle - last_refresh < T_RFC)
      violation($sformatf("%s inside tRFC (%0d cycles after refresh)", name, cycle - last_refresh));
    if (cycle - last_mode < T_MRD)
      violation($sformatf("%s inside tMRD (%0d cycles after mode register)", name, cycle - last_mode));
  endtask

  task automatic check_idle(input string name);
    integer b;
    for (b = 0; b < 4; b = b + 1) begin
      if (bank_active[b])
        violation($sformatf("%s with bank %0d active", name, b));
      else if (cycle - last_precharge[b] < T_RP)
        violation($sformatf("%s inside tRP of bank %0d", name, b));
    end
  endtask

  task automatic precharge_bank(input integer b);
    if (bank_active[b]) begin
      if (cycle - last_activate[b] < T_RAS)
        violation($sformatf("precharge of bank %0d inside tRAS (%0d cycles)", b, cycle - last_activate[b]));
      if (cycle - write_done[b] < T_WR)
        violation($sformatf("precharge of bank %0d inside tWR (%0d cycles after last write data)", b, cycle - write_done[b]));
      if (cycle < read_done[b])
        violation($sformatf("precharge of bank %0d cuts its read burst", b));
      last_precharge[b] = cycle;
    end
    bank_active[b] = 1'b0;
  endtask

  task automatic command_activate;
    integer b;
    b = ba;
    check_common("activate");
    if (init_state != 3)
      violation("activate before initialization completed");
    if (bank_active[b])
      violation($sformatf("activate of bank %0d which is already active", b));
    if (cycle - last_precharge[b] < T_RP)
      violation($sformatf("activate of bank %0d inside tRP (%0d cycles)", b, cycle - last_precharge[b]));
    if (cycle - last_activate[b] < T_RC)
      violation($sformatf("activate of bank %0d inside tRC (%0d cycles)", b, cycle - last_activate[b]));
    if (cycle - last_activate_any < T_RRD)
      violation($sformatf("activate inside tRRD (%0d cycles)", cycle - last_activate_any));
    bank_active[b] = 1'b1;
    bank_row[b] = a;
    last_activate[b] = cycle;
    last_activate_any = cycle;
  endtask

  task automatic command_access(input reg write);
    integer b;
    integer column;
    integer k;
    b = ba;
    column = a[8:0];
    check_common(write ? "write" : "read");
    if (!bank_active[b])
      violation($sformatf("%s to idle bank %0d", write ? "write" : "read", b));
    else if (cycle - last_activate[b] < T_RCD)
      violation($sformatf("%s to bank %0d inside tRCD (%0d cycles)", write ? "write" : "read", b, cycle - last_activate[b]));
    if (column % BURST != 0)
      violation($sformatf("burst start column %0d not aligned to the burst", column));
    if (cycle < burst_end)
      violation("burst interrupted by a new read or write");
    if (write && cycle <= read_busy_until)
      violation("write data collide with read data on the bus");
    burst_end = cycle + BURST;
    if (write) begin
      burst_write = 1'b1;
      write_bank = b;
      write_row = bank_row[b];
      write_column = column;
      write_left = BURST;
      write_done[b] = cycle + BURST - 1;
    end else begin
      burst_write = 1'b0;
      for (k = 0; k < BURST; k = k + 1) begin
        pipe_valid[(cycle + cas_latency + read_delay + k) % 32] = 1'b1;
        pipe_data[(cycle + cas_latency + read_delay + k) % 32] = mem[word_index(b, bank_row[b], (column & ~(BURST - 1)) + ((column + k) % BURST))];
      end
      read_busy_until = cycle + cas_latency + read_delay + BURST - 1;
      read_done[b] = cycle + BURST;
      read_bytes[b] = read_bytes[b] + 4 * BURST;
    end
    if (a[10]) begin
      if (write) begin
        last_precharge[b] = cycle + BURST - 1 + T_WR;
        if (cycle - last_activate[b] + BURST - 1 + T_WR < T_RAS)
          violation("auto precharge inside tRAS");
      end else begin
        last_precharge[b] = cycle + BURST;
        if (cycle - last_activate[b] + BURST < T_RAS)
          violation("auto precharge inside tRAS");
      end
      bank_active[b] = 1'b0;
    end
  endtask

  task automatic command_precharge;
    integer b;
    check_common("precharge");
    if (a[10]) begin
      for (b = 0; b < 4; b = b + 1)
        precharge_bank(b);
      if (init_state == 1)
        init_state = 2;
    end else begin
      precharge_bank(ba);
    end
  endtask

  task automatic command_refresh;
    check_common("refresh");
    check_idle("refresh");
    if (init_state == 0 || init_state == 1)
      violation("refresh before the initial precharge");
    if (init_state == 2)
      init_refreshes = init_refreshes + 1;
    if (refresh_count >= REFRESH_ROWS && $realtime - refresh_times[refresh_count % REFRESH_ROWS] > REFRESH_WINDOW)
      violation($sformatf("fewer than %0d refreshes in %0.0f ns", REFRESH_ROWS, REFRESH_WINDOW));
    if (init_state == 3) begin
      if (periodic_refreshes == 0)
        first_periodic_gap = cycle - last_refresh;
      else if (cycle - last_refresh > periodic_gap_max)
        periodic_gap_max = cycle - last_refresh;
      periodic_refreshes = periodic_refreshes + 1;
    end
    refresh_times[refresh_count % REFRESH_ROWS] = $realtime;
    refresh_count = refresh_count + 1;
    last_refresh = cycle;
    last_refresh_time = $realtime;
    refresh_gap_reported = 1'b0;
    finish_init();
  endtask

  task automatic command_mode;
    check_common("mode register");
    check_idle("mode register");
    if (init_state == 0 || init_state == 1)
      violation("mode register before the initial precharge");
    if (ba != 2'b00 || a[12:10] != 3'b000)
      violation($sformatf("mode register with reserved bits set (ba %0d, a %h)", ba, a));
    if (a[2:0] != 3'b011)
      violation($sformatf("burst length code %0d, burst of 8 required", a[2:0]));
    if (a[3])
      violation("interleaved burst type");
    if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
      violation($sformatf("CAS latency code %0d not supported", a[6:4]));
    if (a[8:7] != 2'b00)
      violation("test mode in mode register");
    if (a[9])
      violation("single-location write burst mode");
    cas_latency = a[6:4];
    if (init_state == 2)
      mode_loaded = 1'b1;
    last_mode = cycle;
    finish_init();
  endtask

  task automatic finish_init;
    if (init_state == 2 && mode_loaded && init_refreshes >= INIT_REFRESHES)
      init_state = 3;
  endtask

  // command decode on the forwarded clock
  reg [3:0] command;
  reg cke_last;
  initial cke_last = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    command = {cs_n, ras_n, cas_n, we_n};

    // read mask, two cycles of latency
    pipe_mask[(cycle + 2 + read_delay) % 32] = dqm;

    // control pins must be known once the board reset and PLL lock are over
    if (^{cke, cs_n} === 1'bx && $realtime > KNOWN_AFTER)
      violation("unknown CKE or CS_N");

    if (init_state == 0 && $realtime >= POWER_UP_WAIT)
      init_state = 1;

    if (cke_last && cke === 1'b1 && cs_n === 1'b0) begin
      if (^{ras_n, cas_n, we_n, ba} === 1'bx)
        violation("unknown command or bank");
      else if (command[2:0] != 3'b111) begin
        commands = commands + 1;
        if (init_state == 0)
          violation($sformatf("command %b during the power-up wait", command[2:0]));
        else if (init_state == 1 && !(command[2:0] == 3'b010 && a[10]))
          violation($sformatf("command %b before the initial precharge of every bank", command[2:0]));
        case (command[2:0])
          3'b011: command_activate();
          3'b101: command_access(1'b0);
          3'b100: command_access(1'b1);
          3'b010: command_precharge();
          3'b001: command_refresh();
          3'b000: command_mode();
          3'b110: violation("burst terminate is not used");
          default: ;
        endcase
      end
    end else if (cke_last && cke !== 1'b1 && init_state == 3) begin
      violation("CKE low after initialization");
    end
    // write data
    if (write_left > 0) begin
      if (cke_last && cke) begin
        integer column;
        reg [31:0] word;
        reg [31:0] value;
        column = (write_column & ~(BURST - 1)) + ((write_column + BURST - write_left) % BURST);
        value = dq;
        word = mem[word_index(write_bank, write_row, column)];
        for (i = 0; i < 4; i = i + 1)
          if (!dqm[i]) begin
            if (^value[8 * i +: 8] === 1'bx)
              violation($sformatf("unknown write data on byte %0d", i));
            word[8 * i +: 8] = value[8 * i +: 8];
            write_bytes[write_bank] = write_bytes[write_bank] + 1;
          end
        mem[word_index(write_bank, write_row, column)] = word;
        write_left = write_left - 1;
      end
    end

    cke_last = cke === 1'b1;

    // refresh supervision
    if (init_state == 3 && !refresh_gap_reported && cycle - last_refresh > REFRESH_GAP) begin
      violation($sformatf("no refresh for %0d cycles", cycle - last_refresh));
      refresh_gap_reported = 1'b1;
    end

    // read data: the word sampled at the next edge appears ACCESS_TIME after this one
    #(HOLD_TIME);
    pipe_valid[cycle % 32] = 1'b0;
    chip_data = 32'hx;
    if (pipe_valid[(cycle + 1) % 32])
      chip_enable = ~pipe_mask[(cycle + 1) % 32];
    else
      chip_enable = 4'h0;
    #(ACCESS_TIME - HOLD_TIME);
    if (pipe_valid[(cycle + 1) % 32]) begin
      chip_data = pipe_data[(cycle + 1) % 32];
      chip_enable = ~pipe_mask[(cycle + 1) % 32];
    end
  end

  // the read data reach the controller's pins RETURN_DELAY after they leave the chip; the delay
  // stays below the shortest time between two changes, so each value is still current when taken
  always @(chip_data, chip_enable) begin
    drive_data <= #(RETURN_DELAY) chip_data;
    drive_enable <= #(RETURN_DELAY) chip_enable;
  end

  initial begin
    #1;
    if (RETURN_DELAY < 0.0 || RETURN_DELAY >= ACCESS_TIME - HOLD_TIME)
      violation($sformatf("return delay %0.2f ns outside 0 to %0.2f ns", RETURN_DELAY, ACCESS_TIME - HOLD_TIME));
    if (read_delay < 0 || read_delay > 1)
      violation($sformatf("read latency %0d, the model gives 5 or 6", read_latency));
    else if (read_delay != 0)
      $display("sdram: read data held back %0d cycle, read latency %0d", read_delay, read_latency);
  end

  final
    $display("sdram: refresh gaps: largest %0d cycles between %0d periodic refreshes, %0d cycles from the last initialization refresh to the first periodic one",
             periodic_gap_max, periodic_refreshes, first_periodic_gap);

endmodule
