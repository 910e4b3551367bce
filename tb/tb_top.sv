`timescale 1ns/1ps

`ifndef TB_CORE
`define TB_CORE tb_top.dut.core
`endif
`ifndef TB_SCHED
`define TB_SCHED `TB_CORE.front.sched
`endif
`ifndef TB_DMA
`define TB_DMA `TB_CORE.dma
`endif
`ifndef TB_FRONT
`define TB_FRONT `TB_CORE.front
`endif
`ifndef TB_PORT0
`define TB_PORT0 `TB_CORE.lookup.ports[0].port
`define TB_PORT1 `TB_CORE.lookup.ports[1].port
`define TB_PORT2 `TB_CORE.lookup.ports[2].port
`define TB_PORT3 `TB_CORE.lookup.ports[3].port
`endif
`ifndef TB_GEN0
`define TB_GEN0 `TB_CORE.lookup.ports[0].generator
`define TB_GEN1 `TB_CORE.lookup.ports[1].generator
`define TB_GEN2 `TB_CORE.lookup.ports[2].generator
`define TB_GEN3 `TB_CORE.lookup.ports[3].generator
`endif
`ifndef TB_REFILL
`define TB_REFILL `TB_CORE.lookup.refill
`endif
`ifndef TB_DESC
`define TB_DESC `TB_CORE.lookup.desc_cache
`endif
`ifndef TB_XLAT
`define TB_XLAT `TB_CORE.lookup.xlat_cache
`endif
`ifndef TB_MONITOR
`define TB_MONITOR tb_top.dut.bridge_monitor
`endif

module tb_top;

  // board
  reg clk_osc;
  reg reset_button_n;
  wire [3:0] led;

  wire sdram_clk;
  wire sdram_cke;
  wire sdram_cs_n;
  wire sdram_ras_n;
  wire sdram_cas_n;
  wire sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [31:0] sdram_dq;
  wire [3:0] sdram_dqm;

  wire bridge_clk;
  wire [31:0] bridge_data;
  wire [3:0] bridge_be;
  wire bridge_rxf_n;
  wire bridge_txe_n;
  wire bridge_rd_n;
  wire bridge_wr_n;
  wire bridge_oe_n;
  wire bridge_wakeup_n;
  wire bridge_reset_n;

  pullup (bridge_wakeup_n);

  initial begin
    clk_osc = 1'b0;
    forever #20 clk_osc = ~clk_osc;
  end

  // released between the edges of every clock, so that no flop sees it change in its own edge
  initial begin
    reset_button_n = 1'b0;
    #1010.5 reset_button_n = 1'b1;
  end

`ifndef TB_TOP_PARAMETERS
`define TB_TOP_PARAMETERS
`endif

  fre_top `TB_TOP_PARAMETERS dut (
    .clk_osc(clk_osc),
    .reset_button_n(reset_button_n),
    .led(led),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dq(sdram_dq),
    .sdram_dqm(sdram_dqm),
    .bridge_clk(bridge_clk),
    .bridge_data(bridge_data),
    .bridge_be(bridge_be),
    .bridge_rxf_n(bridge_rxf_n),
    .bridge_txe_n(bridge_txe_n),
    .bridge_rd_n(bridge_rd_n),
    .bridge_wr_n(bridge_wr_n),
    .bridge_oe_n(bridge_oe_n),
    .bridge_wakeup_n(bridge_wakeup_n),
    .bridge_reset_n(bridge_reset_n)
  );

  // board delays of the SDRAM interface: the clock and command pins share the output pad and
  // trace delay, so only the read data see the whole loop, which the model adds on its way back
  localparam real SDRAM_OUTPUT_DELAY = 2.65;
  localparam real SDRAM_INPUT_DELAY = 1.55;
  reg sdram_chip_clk;
  reg [23:0] sdram_chip_command;

  // transport delays, because an inertial delay near half the period would swallow clock pulses;
  // the output delay must stay below half the clock period
  always @(sdram_clk)
    sdram_chip_clk <= #(SDRAM_OUTPUT_DELAY) sdram_clk;
  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm)
    sdram_chip_command <= #(SDRAM_OUTPUT_DELAY) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                                 sdram_ba, sdram_a, sdram_dqm};

  sdram_model #(.RETURN_DELAY(SDRAM_INPUT_DELAY)) sdram (
    .clk(sdram_chip_clk),
    .cke(sdram_chip_command[23]),
    .cs_n(sdram_chip_command[22]),
    .ras_n(sdram_chip_command[21]),
    .cas_n(sdram_chip_command[20]),
    .we_n(sdram_chip_command[19]),
    .ba(sdram_chip_command[18:17]),
    .a(sdram_chip_command[16:4]),
    .dq(sdram_dq),
    .dqm(sdram_chip_command[3:0])
  );

  bridge_model bridge (
    .clk(bridge_clk),
    .data(bridge_data),
    .be(bridge_be),
    .rxf_n(bridge_rxf_n),
    .txe_n(bridge_txe_n),
    .rd_n(bridge_rd_n),
    .wr_n(bridge_wr_n),
    .oe_n(bridge_oe_n),
    .reset_n(bridge_reset_n),
    .wakeup_n(bridge_wakeup_n)
  );

  wire engine_clock = `TB_CORE.clk;
  wire sdram_clock = `TB_CORE.sdr_clk;

  host_driver host (
    .engine_clock(engine_clock),
    .bridge_clock(bridge_clk)
  );

  case_runner runner (
    .engine_clock(engine_clock)
  );

`ifdef TB_DEBUG_MODULE
  `TB_DEBUG_MODULE debug ();
`endif

  // engine cycles and the event log
  longint cycle;
  integer events;
  integer errors;
  string events_path;

  initial begin
    cycle = 0;
    errors = 0;
    if (!$value$plusargs("events=%s", events_path))
      events_path = "events.log";
    events = $fopen(events_path, "w");
    if (events == 0) begin
      $display("tb: error: cannot open %s", events_path);
      $finish;
    end
  end

  // every monitor samples at the same edge and sees the count before it
  always @(posedge engine_clock)
    cycle <= cycle + 1;

  task automatic error(input string text);
    errors = errors + 1;
    $display("tb: error at cycle %0d: %s", cycle, text);
  endtask

  // no control output may be unknown once every domain is out of reset; this only bites in the
  // four-state simulator, since the two-state one has no unknown values
  wire [13:0] control_pins = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                              bridge_rd_n, bridge_wr_n, bridge_oe_n, bridge_wakeup_n, bridge_reset_n, led};
  integer unknown_reports;
  initial unknown_reports = 0;
  always @(posedge engine_clock)
    if (`TB_CORE.rst_n === 1'b1 && `TB_CORE.sdr_rst_n === 1'b1 && `TB_CORE.brg_rst_n === 1'b1 &&
        $isunknown(control_pins) && unknown_reports < 10) begin
      unknown_reports = unknown_reports + 1;
      error($sformatf("unknown value on a control output after reset: %b", control_pins));
    end

  // disturbances excuse the visibility bound for requests fetched inside them
  longint disturb_start [0:255];
  longint disturb_end [0:255];
  integer disturb_count;
  initial disturb_count = 0;

  task automatic disturb(input longint start, input longint finish);
    if (disturb_count < 256) begin
      disturb_start[disturb_count] = start;
      disturb_end[disturb_count] = finish;
      disturb_count = disturb_count + 1;
    end
  endtask

  function automatic reg disturbed(input longint fetch_cycle);
    integer k;
    disturbed = 1'b0;
    for (k = 0; k < disturb_count; k = k + 1)
      if (fetch_cycle >= disturb_start[k] - 200 && fetch_cycle <= disturb_end[k] + 200)
        disturbed = 1'b1;
  endfunction

  // probes
  always @(posedge engine_clock) begin
    if (`TB_SCHED.probe_fetch_issue === 1'b1) begin
      $fdisplay(events, "F %0d %h %h", cycle, `TB_SCHED.probe_fetch_queue, `TB_SCHED.probe_fetch_slot);
      host.note_fetch(`TB_SCHED.probe_fetch_queue, `TB_SCHED.probe_fetch_slot);
    end
  end

  // recent commits, for the stage t rule: a lookup whose descriptor read is in cycle r parks at its
  // translation read in r + 5 when a commit on its region, or on a range that holds its block, came
  // in cycles r to r + 4, so no response in r + 10 follows such a commit
  localparam integer COMMITS = 64;
  longint commit_cycle [0:COMMITS-1];
  reg [15:0] commit_region [0:COMMITS-1];
  integer commit_first [0:COMMITS-1];
  integer commit_last [0:COMMITS-1];
  integer commit_next;
  integer commit_init;
  initial begin
    commit_next = 0;
    for (commit_init = 0; commit_init < COMMITS; commit_init = commit_init + 1)
      commit_cycle[commit_init] = -100;
  end

  task automatic note_commit(input integer q, input integer slot, input [15:0] region);
    integer id;
    id = host.find_request(q, slot);
    commit_cycle[commit_next] = cycle;
    commit_region[commit_next] = region;
    commit_first[commit_next] = 1;
    commit_last[commit_next] = 0;
    if (id >= 0 && host.rq_opcode[id] == 1) begin
      commit_first[commit_next] = host.rq_block[id];
      commit_last[commit_next] = host.rq_block[id] + (host.rq_pages[id] + 15) / 16 - 1;
    end
    commit_next = (commit_next + 1) % COMMITS;
  endtask

  // descriptor and translation read cycles of each lookup, by port and identifier; a lookup that
  // stage T keeps is granted its translation read later than r + 5
  longint desc_read_cycle [0:511];
  longint stage_d_cycle [0:511];
  longint stage_t_cycle [0:511];
  reg [15:0] stage_t_block [0:511];
  reg stage_t_writing [0:511];
  initial
    for (commit_init = 0; commit_init < 512; commit_init = commit_init + 1) begin
      desc_read_cycle[commit_init] = -100;
      stage_t_cycle[commit_init] = -100;
    end

  task automatic note_descriptor_read(input integer port, input [6:0] id);
    desc_read_cycle[128 * port + id] = cycle;
  endtask

  // an entry in the writing phase at the translation read parks the lookup whether or not it committed
  task automatic note_stage_t(input integer port, input [6:0] id, input [19:0] index, input [15:0] region,
                              input [15:0] live, input [15:0] writing, input [15:0] known,
                              input [255:0] regions, input [255:0] first, input [255:0] last);
    integer j;
    stage_d_cycle[128 * port + id] = desc_read_cycle[128 * port + id];
    stage_t_cycle[128 * port + id] = cycle;
    stage_t_block[128 * port + id] = index[19:4];
    stage_t_writing[128 * port + id] = 1'b0;
    for (j = 0; j < 16; j = j + 1)
      if (live[j] && writing[j] &&
          (regions[16*j +: 16] == region ||
           (known[j] && first[16*j +: 16] <= index[19:4] && index[19:4] <= last[16*j +: 16])))
        stage_t_writing[128 * port + id] = 1'b1;
  endtask

  task automatic check_stage_t(input integer port, input [6:0] id, input [7:0] tag, input [15:0] region);
    integer k;
    integer block;
    longint first_cycle, last_cycle;
    if (stage_t_cycle[128 * port + id] != cycle - 5) begin
      error($sformatf("port %0d answered tag %h from a translation read that was not granted 5 cycles before", port, tag));
      return;
    end
    block = stage_t_block[128 * port + id];
    first_cycle = stage_d_cycle[128 * port + id];
    last_cycle = stage_t_cycle[128 * port + id] - 1;
    if (stage_t_writing[128 * port + id])
      error($sformatf("port %0d answered tag %h on region %h block %0h past an entry in the writing phase at its translation read in cycle %0d",
                      port, tag, region, block, last_cycle + 1));
    for (k = 0; k < COMMITS; k = k + 1)
      if (commit_cycle[k] >= first_cycle && commit_cycle[k] <= last_cycle &&
          (commit_region[k] == region || (commit_first[k] <= block && block <= commit_last[k])))
        error($sformatf("port %0d answered tag %h on region %h block %0h across the commit at cycle %0d, %0d cycles after its descriptor read and %0d before its translation read",
                        port, tag, region, block, commit_cycle[k], commit_cycle[k] - first_cycle, last_cycle + 1 - commit_cycle[k]));
  endtask

  // decisions are taken per lane, so a commit is stamped in its grant cycle and several lanes may
  // decide in one cycle
  always @(posedge engine_clock) begin : decisions
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1)
      if (`TB_FRONT.lane_decision[lane] === 1'b1) begin
        $fdisplay(events, "M %0d %h %h %h", cycle, `TB_FRONT.decision_queue[8*lane +: 8],
                  `TB_FRONT.decision_slot[16*lane +: 16], `TB_FRONT.decision_region[16*lane +: 16]);
        host.note_decision(`TB_FRONT.decision_queue[8*lane +: 8], `TB_FRONT.decision_slot[16*lane +: 16],
                           `TB_FRONT.decision_region[16*lane +: 16], `TB_FRONT.decision_commit[lane]);
        if (`TB_FRONT.decision_commit[lane] === 1'b1)
          note_commit(`TB_FRONT.decision_queue[8*lane +: 8], `TB_FRONT.decision_slot[16*lane +: 16],
                      `TB_FRONT.decision_region[16*lane +: 16]);
      end
  end

  // write permission of each lane's head against the tracker, as the Tracker queries section
  // defines it; the lane must see a permission at most 15 cycles after it first holds
`ifndef TB_TRACKER
`define TB_TRACKER `TB_CORE.lookup.tracker
`endif
  longint permission_since [0:3];
  reg [3:0] permission_entry [0:3];
  reg permission_held [0:3];
  longint permission_latency_max;
  integer permission_reports;
  initial begin
    for (int lane = 0; lane < 4; lane++)
      permission_held[lane] = 1'b0;
    permission_latency_max = 0;
    permission_reports = 0;
  end

  function automatic bit write_permission(input [3:0] queried);
    reg [15:0] live, pending, committed, known, invalidate, blockers;
    reg [15:0] first, last;
    integer j;
    live = `TB_TRACKER.live;
    pending = `TB_TRACKER.pending;
    committed = `TB_TRACKER.entry_committed;
    known = `TB_TRACKER.range_known;
    invalidate = `TB_TRACKER.invalidate;
    first = `TB_TRACKER.first_block[16*queried +: 16];
    last = `TB_TRACKER.last_block[16*queried +: 16];
    blockers = 16'b0;
    for (j = 0; j < 16; j = j + 1)
      if (`TB_TRACKER.older[16*queried + j] && live[j]) begin
        if (!committed[j] && (`TB_TRACKER.region[16*j +: 16] == `TB_TRACKER.region[16*queried +: 16] ||
                              (known[j] && known[queried] && first <= `TB_TRACKER.last_block[16*j +: 16] &&
                               `TB_TRACKER.first_block[16*j +: 16] <= last)))
          blockers[j] = 1'b1;
        if (pending[j] || (!invalidate[queried] && invalidate[j] && !known[j]))
          blockers[j] = 1'b1;
      end
    return live[queried] && !pending[queried] && blockers == 16'b0;
  endfunction

  task automatic watch_permission(input integer lane, input bit waiting, input [3:0] entry, input bit seen);
    if (!waiting || entry != permission_entry[lane]) begin
      if (permission_held[lane] && seen && cycle - permission_since[lane] > permission_latency_max)
        permission_latency_max = cycle - permission_since[lane];
      permission_held[lane] = 1'b0;
    end
    permission_entry[lane] = entry;
    if (waiting && !permission_held[lane] && write_permission(entry)) begin
      permission_held[lane] = 1'b1;
      permission_since[lane] = cycle;
    end
    if (waiting && permission_held[lane] && cycle - permission_since[lane] == 16 && permission_reports < 10) begin
      permission_reports = permission_reports + 1;
      error($sformatf("lane %0d has not seen the write permission of entry %0d that held from cycle %0d",
                      lane, entry, permission_since[lane]));
    end
  endtask

`define TB_PERMISSION_MONITOR(index) \
  always @(posedge engine_clock) \
    if (`TB_CORE.rst_n === 1'b1) \
      watch_permission(index, `TB_FRONT.lanes[index].lane.head_exists && \
                             !`TB_FRONT.lanes[index].lane.malformed[`TB_FRONT.lanes[index].lane.head] && \
                             !`TB_FRONT.lanes[index].lane.write_ok_seen[`TB_FRONT.lanes[index].lane.head], \
                       `TB_FRONT.lanes[index].lane.entry[`TB_FRONT.lanes[index].lane.head], \
                       `TB_FRONT.lanes[index].lane.write_ok_seen[`TB_FRONT.lanes[index].lane.head]); \
    else \
      permission_held[index] = 1'b0;

  `TB_PERMISSION_MONITOR(0)
  `TB_PERMISSION_MONITOR(1)
  `TB_PERMISSION_MONITOR(2)
  `TB_PERMISSION_MONITOR(3)

  // lookups
  longint lookups_issued [0:3];
  longint lookups_done [0:3];
  longint lookups_total [0:3];
  longint lookup_first_cycle;
  longint lookup_last_cycle;
  longint port_first [0:3];
  longint port_last [0:3];
  reg lookup_open [0:1023];
  longint lookup_open_cycle [0:1023];
  longint lookup_latency_max;
  reg lookup_missed [0:1023];
  longint lookups_missed;
  reg [15:0] lookup_open_region [0:1023];
  integer k_init;
  initial begin
    for (k_init = 0; k_init < 4; k_init = k_init + 1) begin
      lookups_issued[k_init] = 0;
      lookups_done[k_init] = 0;
      lookups_total[k_init] = 0;
    end
    lookups_missed = 0;
    lookup_latency_max = 0;
    for (k_init = 0; k_init < 1024; k_init = k_init + 1) begin
      lookup_open[k_init] = 1'b0;
      lookup_missed[k_init] = 1'b0;
    end
    lookup_first_cycle = -1;
    lookup_last_cycle = 0;
    for (k_init = 0; k_init < 4; k_init = k_init + 1) begin
      port_first[k_init] = -1;
      port_last[k_init] = 0;
    end
  end

  task automatic lookup_accepted(input integer port, input [7:0] tag, input [15:0] region, input [7:0] variant,
                                 input [9:0] pd, input [47:0] va, input [15:0] length, input [3:0] access);
    $fdisplay(events, "Q %0d %0d %h %h %h %h %h %h %h", cycle, port, tag, region, variant, pd, va, length, access);
    if (lookup_open[port * 256 + tag])
      error($sformatf("port %0d accepted tag %h while a lookup with that tag is open", port, tag));
    runner.note_lookup(port, region, variant, pd, va, access);
    lookup_open[port * 256 + tag] = 1'b1;
    lookup_open_cycle[port * 256 + tag] = cycle;
    lookup_open_region[port * 256 + tag] = region;
    lookups_issued[port] = lookups_issued[port] + 1;
    if (lookup_first_cycle < 0)
      lookup_first_cycle = cycle;
    if (port_first[port] < 0)
      port_first[port] = cycle;
    port_last[port] = cycle;
  endtask

  task automatic lookup_answered(input integer port, input [6:0] id, input [7:0] tag, input [2:0] status,
                                 input [47:0] address);
    $fdisplay(events, "R %0d %0d %h %h %h", cycle, port, tag, status, address);
    if (!lookup_open[port * 256 + tag])
      error($sformatf("port %0d answered tag %h, which is not open", port, tag));
    else begin
      if (status == 3'd0 || status == 3'd5)
        check_stage_t(port, id, tag, lookup_open_region[port * 256 + tag]);
      if (cycle - lookup_open_cycle[port * 256 + tag] > lookup_latency_max)
        lookup_latency_max = cycle - lookup_open_cycle[port * 256 + tag];
    end
    lookup_open[port * 256 + tag] = 1'b0;
    lookup_missed[port * 256 + tag] = 1'b0;
    lookups_done[port] = lookups_done[port] + 1;
    lookups_total[port] = lookups_total[port] + 1;
    lookup_last_cycle = cycle;
  endtask

`define TB_LOOKUP_MONITOR(port, path) \
  always @(posedge engine_clock) begin \
    if (path.lookup_valid === 1'b1 && path.lookup_ready === 1'b1) \
      lookup_accepted(port, path.lookup_tag, path.lookup_region, path.lookup_variant, path.lookup_pd, \
                      path.lookup_va, path.lookup_length, path.lookup_access); \
    if (path.desc_read_valid === 1'b1 && path.desc_read_grant === 1'b1) \
      note_descriptor_read(port, path.issue_id); \
    if (path.xlat_read_valid === 1'b1 && path.xlat_read_grant === 1'b1) \
      note_stage_t(port, path.t0_carried[6:0], path.xlat_read_index, path.t0_carried[15 +: 16], \
                   path.tracker_live, path.tracker_writing, path.tracker_range_known, \
                   path.tracker_region, path.tracker_first_block, path.tracker_last_block); \
    if (path.response_valid === 1'b1) \
      lookup_answered(port, path.response_id, path.response_tag, path.response_status, path.response_address); \
  end

  wire [3:0] port_ready = {`TB_PORT3.lookup_ready, `TB_PORT2.lookup_ready, `TB_PORT1.lookup_ready,
                           `TB_PORT0.lookup_ready};

  `TB_LOOKUP_MONITOR(0, `TB_PORT0)
  `TB_LOOKUP_MONITOR(1, `TB_PORT1)
  `TB_LOOKUP_MONITOR(2, `TB_PORT2)
  `TB_LOOKUP_MONITOR(3, `TB_PORT3)

  // a lookup leaving its pipeline to wait for a refill, which marks it as a miss

  task automatic lookup_miss(input integer port, input [7:0] tag, input integer kind);
    $fdisplay(events, "W %0d %0d %h %0d", cycle, port, tag, kind);
    if (lookup_open[port * 256 + tag] && !lookup_missed[port * 256 + tag]) begin
      lookup_missed[port * 256 + tag] = 1'b1;
      lookups_missed = lookups_missed + 1;
    end
  endtask

`define TB_MISS_MONITOR(port, path) \
  always @(posedge engine_clock) \
    if (path.exit_park === 1'b1 && path.exit_refill === 1'b1) \
      lookup_miss(port, path.exit_tag, path.exit_kind);

  `TB_MISS_MONITOR(0, `TB_PORT0)
  `TB_MISS_MONITOR(1, `TB_PORT1)
  `TB_MISS_MONITOR(2, `TB_PORT2)
  `TB_MISS_MONITOR(3, `TB_PORT3)

  // key table writes as each generator receives them
`define TB_KEY_MONITOR(port, path) \
  always @(posedge engine_clock) \
    if (path.key_write_valid === 1'b1) \
      $fdisplay(events, "G %0d %0d %h %h", cycle, port, path.key_write_index, path.key_write_data[117:0]);

  `TB_KEY_MONITOR(0, `TB_GEN0)
  `TB_KEY_MONITOR(1, `TB_GEN1)
  `TB_KEY_MONITOR(2, `TB_GEN2)
  `TB_KEY_MONITOR(3, `TB_GEN3)

  // refills that pass the gate, allocated or merged, and refills installed or discarded; within a
  // cycle the gate is logged first, so a merge in the cycle of an install still sees its refill.
  // An install carries its pin wait: the cycles in which its loaded line found a pin on its own
  // cache position or no pin entry that it may take, the cycle after each, in which the registered
  // compare still holds the pin, and then the staging of another line that began meanwhile. A line
  // finds no pin entry that it may take while the free entries are no more than its older loaded lines.
  integer refill_pin_wait [0:3];
  reg [3:0] refill_pinned_before;
  initial refill_pinned_before = 4'b0;

  function automatic integer refill_pins_used();
    integer p;
    refill_pins_used = 0;
    for (p = 0; p < 4; p = p + 1)
      if (`TB_REFILL.pin_used[p] === 1'b1)
        refill_pins_used = refill_pins_used + 1;
  endfunction

  function automatic integer refill_older_ready(input integer slot);
    integer s;
    refill_older_ready = 0;
    for (s = 0; s < 4; s = s + 1)
      if (`TB_REFILL.older[4*slot + s] === 1'b1 && `TB_REFILL.busy[s] === 1'b1 && `TB_REFILL.loaded[s] === 1'b1 &&
          `TB_REFILL.discard[s] !== 1'b1)
        refill_older_ready = refill_older_ready + 1;
  endfunction

  function automatic reg refill_position_pinned(input integer slot);
    integer p;
    reg [10:0] position;
    position = `TB_REFILL.xlat[slot] ? `TB_REFILL.key[18*slot +: 11] : {1'b0, `TB_REFILL.key[18*slot +: 10]};
    refill_position_pinned = 1'b0;
    for (p = 0; p < 4; p = p + 1)
      if (`TB_REFILL.pin_used[p] === 1'b1 && `TB_REFILL.pin_xlat[p] == `TB_REFILL.xlat[slot] &&
          `TB_REFILL.pin_position[11*p +: 11] == position)
        refill_position_pinned = 1'b1;
  endfunction

  always @(posedge engine_clock) begin : refills
    integer slot;
    reg pinned, waiting, other_staging;
    if (`TB_REFILL.gate_valid === 1'b1 && `TB_REFILL.gate_open === 1'b1)
      $fdisplay(events, "B %0d %0d %h %0d", cycle, `TB_REFILL.request_xlat, `TB_REFILL.request_key, `TB_REFILL.gate_merge);
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (`TB_REFILL.install_fire === 1'b1 && `TB_REFILL.stage_slot == slot)
        $fdisplay(events, "N %0d %0d %h 0 %0d", cycle, `TB_REFILL.xlat[slot], `TB_REFILL.key[18*slot +: 18],
                  refill_pin_wait[slot]);
      if (`TB_REFILL.dropped[slot] === 1'b1)
        $fdisplay(events, "N %0d %0d %h 1 %0d", cycle, `TB_REFILL.xlat[slot], `TB_REFILL.key[18*slot +: 18],
                  refill_pin_wait[slot]);
      waiting = `TB_REFILL.busy[slot] === 1'b1 && `TB_REFILL.loaded[slot] === 1'b1 && `TB_REFILL.discard[slot] !== 1'b1 &&
                !((`TB_REFILL.stage_active === 1'b1 || `TB_REFILL.staged === 1'b1) && `TB_REFILL.stage_slot == slot);
      other_staging = `TB_REFILL.stage_active === 1'b1 || `TB_REFILL.staged === 1'b1;
      pinned = waiting && (refill_position_pinned(slot) || 4 - refill_pins_used() <= refill_older_ready(slot));
      if (`TB_REFILL.gate_allocate === 1'b1 && `TB_REFILL.free_slot == slot) begin
        refill_pin_wait[slot] = 0;
        pinned = 1'b0;
      end else if (pinned || refill_pinned_before[slot] && waiting)
        refill_pin_wait[slot] = refill_pin_wait[slot] + 1;
      refill_pinned_before[slot] = pinned || refill_pinned_before[slot] && waiting && other_staging;
    end
  end

  // descriptor read arbitration between the ports: a read is granted within DESC_WAIT_LIMIT + 1
  // cycles of its first presentation, and while it waits no other port is granted twice. A read held
  // by a write of its own row starts its wait afresh, and a cycle in which a drop takes the cache
  // does not count.
  localparam integer DESC_WAIT_LIMIT = 3;
  longint fair_requests [0:3];
  longint fair_grants [0:3];
  longint fair_waits [0:3];
  longint fair_contended [0:3];
  longint fair_won [0:3];
  integer fair_waited [0:3];
  integer fair_wait_max [0:3];
  integer fair_overtake_max [0:3];
  integer fair_overtaken [0:15];
  integer fair_reports;
  integer fair_init;
  initial begin
    for (fair_init = 0; fair_init < 4; fair_init = fair_init + 1) begin
      fair_requests[fair_init] = 0;
      fair_grants[fair_init] = 0;
      fair_waits[fair_init] = 0;
      fair_contended[fair_init] = 0;
      fair_won[fair_init] = 0;
      fair_waited[fair_init] = 0;
      fair_wait_max[fair_init] = 0;
      fair_overtake_max[fair_init] = 0;
    end
    for (fair_init = 0; fair_init < 16; fair_init = fair_init + 1)
      fair_overtaken[fair_init] = 0;
    fair_reports = 0;
  end

  // read ports left to the lookups: 4, less 2 for a write taken and 1 for a probe taken, and none
  // in a drop's cycle or during the sweep
  function automatic integer desc_free_ports();
    if (`TB_DESC.ready !== 1'b1 || `TB_DESC.drop_valid === 1'b1)
      return 0;
    return 4 - (`TB_DESC.write_valid === 1'b1 && `TB_DESC.write_grant === 1'b1 ? 2 : 0) -
           (`TB_DESC.probe_valid === 1'b1 && `TB_DESC.probe_grant === 1'b1 ? 1 : 0);
  endfunction

  // reads of one region count once; mask picks the reads counted
  function automatic integer desc_regions(input [3:0] mask);
    integer p, q;
    reg first;
    desc_regions = 0;
    for (p = 0; p < 4; p = p + 1)
      if (mask[p]) begin
        first = 1'b1;
        for (q = 0; q < p; q = q + 1)
          if (mask[q] && `TB_DESC.read_region[16*q +: 16] === `TB_DESC.read_region[16*p +: 16])
            first = 1'b0;
        if (first)
          desc_regions = desc_regions + 1;
      end
  endfunction

  always @(posedge engine_clock) begin : fairness
    integer p;
    integer q;
    integer free;
    integer presented;
    reg [3:0] valid;
    reg [3:0] grant;
    reg [9:0] line [0:3];
    reg dropping;
    reg own_row;
    valid = `TB_DESC.read_valid;
    grant = `TB_DESC.read_grant;
    for (p = 0; p < 4; p = p + 1) begin
      line[p] = `TB_DESC.read_region[16*p +: 10];
      valid[p] = valid[p] === 1'b1;
      grant[p] = valid[p] && grant[p] === 1'b1;
    end
    free = desc_free_ports();
    presented = desc_regions(valid);
    dropping = `TB_DESC.drop_valid === 1'b1;
    if (`TB_CORE.rst_n !== 1'b1) begin
      for (p = 0; p < 4; p = p + 1) begin
        fair_waited[p] = 0;
        for (q = 0; q < 4; q = q + 1)
          fair_overtaken[4 * p + q] = 0;
      end
    end else
      for (p = 0; p < 4; p = p + 1)
        if (valid[p]) begin
          fair_requests[p] = fair_requests[p] + 1;
          if (presented > free) begin
            fair_contended[p] = fair_contended[p] + 1;
            if (grant[p])
              fair_won[p] = fair_won[p] + 1;
          end
          own_row = `TB_DESC.write_valid === 1'b1 && `TB_DESC.write_region[9:0] == line[p];

          // a read held by a write of its own row leaves the bound, and its wait counts afresh
          if (grant[p] || own_row) begin
            if (grant[p])
              fair_grants[p] = fair_grants[p] + 1;
            fair_waited[p] = 0;
            for (q = 0; q < 4; q = q + 1)
              fair_overtaken[4 * p + q] = 0;
          end else if (!dropping) begin
            fair_waits[p] = fair_waits[p] + 1;
            fair_waited[p] = fair_waited[p] + 1;
            if (fair_waited[p] > fair_wait_max[p])
              fair_wait_max[p] = fair_waited[p];
            if (fair_waited[p] == DESC_WAIT_LIMIT + 1 && fair_reports < 20) begin
              fair_reports = fair_reports + 1;
              $fdisplay(events, "O %0d %0d %0d %0d wait", cycle, p, p, line[p]);
            end
            for (q = 0; q < 4; q = q + 1)
              if (q != p && grant[q]) begin
                fair_overtaken[4 * p + q] = fair_overtaken[4 * p + q] + 1;
                if (fair_overtaken[4 * p + q] > fair_overtake_max[p])
                  fair_overtake_max[p] = fair_overtaken[4 * p + q];
                if (fair_overtaken[4 * p + q] == 2 && fair_reports < 20) begin
                  fair_reports = fair_reports + 1;
                  $fdisplay(events, "O %0d %0d %0d %0d overtaken", cycle, p, q, line[p]);
                end
              end
          end
        end
  end

  // read ports never idle while an eligible read waits: every cycle grants the reads of
  // min(eligible regions, free ports) regions and never more than the free ports. A read is eligible
  // unless a write presents its own row. A probe is taken unless a drop takes the cycle or a write
  // presents its line, and an install unless a drop takes the cycle.
  integer desc_port_reports;
  initial desc_port_reports = 0;
  always @(posedge engine_clock) begin : read_ports
    integer p;
    integer free;
    integer wanted;
    integer granted;
    reg [3:0] valid;
    reg [3:0] eligible;
    reg [3:0] grant;
    reg probe_due;
    reg install_due;
    if (`TB_CORE.rst_n === 1'b1 && desc_port_reports < 10) begin
      for (p = 0; p < 4; p = p + 1) begin
        valid[p] = `TB_DESC.read_valid[p] === 1'b1;
        eligible[p] = valid[p] && !(`TB_DESC.write_valid === 1'b1 &&
                                    `TB_DESC.write_region[9:0] == `TB_DESC.read_region[16*p +: 10]);
        grant[p] = `TB_DESC.read_grant[p] === 1'b1;
      end
      free = desc_free_ports();
      wanted = desc_regions(eligible);
      granted = desc_regions(grant);
      if (wanted > free)
        wanted = free;
      if ((grant & ~eligible) != 4'b0000 || granted < wanted || granted > free) begin
        desc_port_reports = desc_port_reports + 1;
        error($sformatf("descriptor reads %b (eligible %b) granted %b on %0d regions with %0d read ports free, write %b/%b, probe %b/%b, drop %b",
                        valid, eligible, grant, granted, free, `TB_DESC.write_valid, `TB_DESC.write_grant,
                        `TB_DESC.probe_valid, `TB_DESC.probe_grant, `TB_DESC.drop_valid));
      end
      probe_due = `TB_DESC.ready === 1'b1 && `TB_DESC.probe_valid === 1'b1 && `TB_DESC.drop_valid !== 1'b1 &&
                  !(`TB_DESC.write_valid === 1'b1 && `TB_DESC.write_region[9:0] == `TB_DESC.probe_region[9:0]);
      install_due = `TB_DESC.ready === 1'b1 && `TB_DESC.write_valid === 1'b1 && `TB_DESC.write_commit !== 1'b1 &&
                    `TB_DESC.drop_valid !== 1'b1;
      if ((`TB_DESC.probe_grant === 1'b1) !== probe_due ||
          `TB_DESC.write_commit !== 1'b1 && (`TB_DESC.write_grant === 1'b1) !== install_due) begin
        desc_port_reports = desc_port_reports + 1;
        error($sformatf("descriptor probe %b granted %b, install %b granted %b, with drop %b and ready %b",
                        `TB_DESC.probe_valid, `TB_DESC.probe_grant, `TB_DESC.write_valid && !`TB_DESC.write_commit,
                        `TB_DESC.write_grant, `TB_DESC.drop_valid, `TB_DESC.ready));
      end
    end
  end

  // shared reads: any ports on one descriptor region are granted together or not at all
  integer shared_reports;
  initial shared_reports = 0;
  always @(posedge engine_clock) begin : shared_reads
    integer p;
    integer q;
    if (`TB_CORE.rst_n === 1'b1 && shared_reports < 10) begin
      for (p = 0; p < 4; p = p + 1)
        for (q = p + 1; q < 4; q = q + 1)
          if (`TB_DESC.read_valid[p] === 1'b1 && `TB_DESC.read_valid[q] === 1'b1 &&
              `TB_DESC.read_region[16 * p +: 16] === `TB_DESC.read_region[16 * q +: 16] &&
              `TB_DESC.read_grant[p] !== `TB_DESC.read_grant[q]) begin
            shared_reports = shared_reports + 1;
            error($sformatf("descriptor reads of ports %0d and %0d on region %h granted apart", p, q,
                            `TB_DESC.read_region[16 * p +: 16]));
          end
    end
  end

  // a translation read is granted exactly when the cache is ready, no write or drop presents its
  // own entry, and no granted write or drop takes its RAM port. In each copy a write or drop takes
  // port B of a bank unless only the port B read wants it, or both reads want it and only the
  // port B read is a retry read.
  integer xlat_read_reports;
  integer xlat_reads_lost [0:3];
  initial begin
    xlat_read_reports = 0;
    for (int port = 0; port < 4; port = port + 1)
      xlat_reads_lost[port] = 0;
  end
  always @(posedge engine_clock) begin : xlat_reads
    integer p;
    integer copy;
    reg [7:0] write_banks;
    reg [7:0] taken;
    reg [2:0] bank [0:3];
    reg [9:0] row [0:3];
    reg [3:0] eligible;
    reg [3:0] grant;
    reg [3:0] grant_due;
    reg [3:0] retry;
    reg port_b_taken;
    if (`TB_CORE.rst_n === 1'b1 && xlat_read_reports < 10) begin
      write_banks = `TB_XLAT.write_index[2] ? {`TB_XLAT.write_mask, 4'b0000} : {4'b0000, `TB_XLAT.write_mask};
      taken = (`TB_XLAT.write_grant === 1'b1 ? write_banks : 8'h00) |
              (`TB_XLAT.drop_grant === 1'b1 ? 8'h01 << `TB_XLAT.drop_index[2:0] : 8'h00);
      for (p = 0; p < 4; p = p + 1) begin
        bank[p] = `TB_XLAT.read_index[20 * p +: 3];
        row[p] = `TB_XLAT.read_index[20 * p + 3 +: 10];
        retry[p] = `TB_XLAT.read_retry[p] === 1'b1;
        grant[p] = `TB_XLAT.read_grant[p] === 1'b1;
        eligible[p] = `TB_XLAT.ready === 1'b1 && `TB_XLAT.read_valid[p] === 1'b1 &&
                      !(`TB_XLAT.write_valid === 1'b1 && write_banks[bank[p]] && row[p] == `TB_XLAT.write_index[12:3]) &&
                      !(`TB_XLAT.drop_valid === 1'b1 && `TB_XLAT.drop_index[2:0] == bank[p] &&
                        row[p] == `TB_XLAT.drop_index[12:3]);
      end
      for (p = 0; p < 4; p = p + 1) begin
        copy = p / 2;
        if (eligible[2 * copy] && eligible[2 * copy + 1] && bank[2 * copy] == bank[2 * copy + 1])
          port_b_taken = !(retry[2 * copy + 1] && !retry[2 * copy]);
        else
          port_b_taken = !(eligible[2 * copy + 1] && bank[2 * copy + 1] == bank[p]);
        grant_due[p] = eligible[p] && !(taken[bank[p]] && port_b_taken == p[0]);
        if (eligible[p] && !grant[p])
          xlat_reads_lost[p] = xlat_reads_lost[p] + 1;
      end
      if (grant !== grant_due) begin
        xlat_read_reports = xlat_read_reports + 1;
        error($sformatf("translation reads %b (retry %b, eligible %b, banks %0d %0d %0d %0d) granted %b, due %b, with write %b/%b on banks %b and drop %b/%b on bank %0d, ready %b",
                        `TB_XLAT.read_valid, `TB_XLAT.read_retry, eligible, bank[0], bank[1], bank[2], bank[3],
                        grant, grant_due, `TB_XLAT.write_valid, `TB_XLAT.write_grant, write_banks,
                        `TB_XLAT.drop_valid, `TB_XLAT.drop_grant, `TB_XLAT.drop_index[2:0], `TB_XLAT.ready));
      end
    end
  end

  // the controller's write-done flag assumes that a write never starts while the previous burst is
  // still leaving, and the DMA assumes that a command is never taken twice
  integer sdram_order_reports;
  initial sdram_order_reports = 0;
  always @(posedge sdram_clock)
    if (`TB_CORE.sdr_rst_n === 1'b1 && sdram_order_reports < 10) begin
      if (`TB_CORE.sdram.write_start === 1'b1 && `TB_CORE.sdram.write_active === 1'b1) begin
        sdram_order_reports = sdram_order_reports + 1;
        error("SDRAM write started during the previous write burst");
      end
      if (`TB_CORE.command_ready === 1'b1 && `TB_CORE.dma.sdram_side.take === 1'b1) begin
        sdram_order_reports = sdram_order_reports + 1;
        error("SDRAM controller took a command that the DMA had already given");
      end
    end

  // a reserved cycle presents the commit and takes it, and no drop is presented in it. The
  // reservation is made exactly when the front asked for it in the cycle before, the cache was
  // ready, and no probe result with a corrected or uncorrectable error came back (its drop takes
  // the reserved cycle). A commit is never taken without a reservation.
  reg reserve_due = 1'b0;
  reg [2:0] reserve_cause = 3'b000;
  integer reserve_reports;
  initial reserve_reports = 0;
  always @(posedge engine_clock) begin : commit_reservation
    reg held;
    reg probe_drop;
    held = `TB_DESC.reserved === 1'b1;
    probe_drop = `TB_DESC.probe_result_valid === 1'b1 &&
                 (`TB_DESC.probe_corrected === 1'b1 || `TB_DESC.probe_uncorrectable === 1'b1);
    if (`TB_CORE.rst_n === 1'b1 && reserve_reports < 10) begin
      if (held && (`TB_DESC.write_commit !== 1'b1 || `TB_DESC.write_grant !== 1'b1 || `TB_DESC.drop_valid === 1'b1)) begin
        reserve_reports = reserve_reports + 1;
        error($sformatf("descriptor cycle reserved for a commit, but it presents commit %b granted %b, drop %b",
                        `TB_DESC.write_commit, `TB_DESC.write_grant, `TB_DESC.drop_valid));
      end
      if (held !== reserve_due) begin
        reserve_reports = reserve_reports + 1;
        error($sformatf("descriptor reservation %b, but the cycle before had commit asked %b, ready %b, probe drop %b",
                        held, reserve_cause[2], reserve_cause[1], reserve_cause[0]));
      end
      if (!held && `TB_DESC.write_commit === 1'b1 && `TB_DESC.write_grant === 1'b1) begin
        reserve_reports = reserve_reports + 1;
        error("descriptor commit taken in a cycle that was not reserved for it");
      end
      if (`TB_DESC.drop_next !== probe_drop) begin
        reserve_reports = reserve_reports + 1;
        error($sformatf("descriptor drop_next %b with probe result %b, corrected %b, uncorrectable %b",
                        `TB_DESC.drop_next, `TB_DESC.probe_result_valid, `TB_DESC.probe_corrected,
                        `TB_DESC.probe_uncorrectable));
      end
    end
    reserve_cause <= {`TB_DESC.reserve_valid === 1'b1, `TB_DESC.ready === 1'b1, probe_drop};
    reserve_due <= `TB_CORE.rst_n === 1'b1 && `TB_DESC.reserve_valid === 1'b1 && `TB_DESC.ready === 1'b1 && !probe_drop;
  end

  // lookup-port drops held in their port by the reservation, for require reserved_drop_waits
  integer reserved_drop_waits;
  initial reserved_drop_waits = 0;
  always @(posedge engine_clock) begin : reserved_drops
    integer p;
    if (`TB_CORE.rst_n === 1'b1 && `TB_DESC.reserved === 1'b1)
      for (p = 0; p < 4; p = p + 1)
        if (`TB_CORE.lookup.port_desc_drop_valid[p] === 1'b1)
          reserved_drop_waits = reserved_drop_waits + 1;
  end

  // a woken parked lookup must reach its replay within REPLAY_LIMIT cycles; the wait counts from the
  // cycle in which it joins the port's woken list, alone or with the list it waited on, and a stall
  // of the port's descriptor grant restarts it. The monitor keeps which list each identifier is on.
  localparam integer REPLAY_LIMIT = 1144;
  localparam integer TRACKER_LIST = 4;
  localparam integer WOKEN = 6;
  localparam integer UNLISTED = 7;
  longint replay_since [0:511];
  integer replay_list [0:511];
  integer replay_wait_max [0:3];
  reg lookup_stalled [0:3];
  integer replay_init;
  initial begin
    for (replay_init = 0; replay_init < 512; replay_init = replay_init + 1) begin
      replay_since[replay_init] = -1;
      replay_list[replay_init] = UNLISTED;
    end
    for (replay_init = 0; replay_init < 4; replay_init = replay_init + 1) begin
      replay_wait_max[replay_init] = 0;
      lookup_stalled[replay_init] = 1'b0;
    end
  end

  task automatic note_replays(input integer port, input reg spliced, input [2:0] splice_list, input reg moved,
                              input [1:0] moved_list, input reg to_woken, input reg to_list, input [2:0] exit_list,
                              input [6:0] exit_id, input reg replayed, input [6:0] pick);
    integer k;
    longint waited;
    if (`TB_CORE.rst_n !== 1'b1) begin
      for (k = 0; k < 128; k = k + 1) begin
        replay_since[128 * port + k] = -1;
        replay_list[128 * port + k] = UNLISTED;
      end
    end else begin
    if (replayed === 1'b1) begin
      if (replay_since[128 * port + pick] >= 0) begin
        waited = cycle - replay_since[128 * port + pick];
        if (waited > replay_wait_max[port])
          replay_wait_max[port] = waited;
        if (waited > REPLAY_LIMIT && fair_reports < 20) begin
          fair_reports = fair_reports + 1;
          $fdisplay(events, "O %0d %0d %0d %0d replay", cycle, port, port, waited);
        end
      end
      replay_since[128 * port + pick] = -1;
      replay_list[128 * port + pick] = UNLISTED;
    end
    if (spliced === 1'b1)
      for (k = 0; k < 128; k = k + 1)
        if (replay_list[128 * port + k] == splice_list) begin
          replay_list[128 * port + k] = WOKEN;
          replay_since[128 * port + k] = cycle;
        end
    if (moved === 1'b1)
      for (k = 0; k < 128; k = k + 1)
        if (replay_list[128 * port + k] == moved_list)
          replay_list[128 * port + k] = TRACKER_LIST;
    if (to_woken === 1'b1) begin
      replay_list[128 * port + exit_id] = WOKEN;
      replay_since[128 * port + exit_id] = cycle;
    end else if (to_list === 1'b1)
      replay_list[128 * port + exit_id] = exit_list;
    if (lookup_stalled[port])
      for (k = 0; k < 128; k = k + 1)
        if (replay_list[128 * port + k] == WOKEN)
          replay_since[128 * port + k] = cycle;
    end
  endtask

`define TB_REPLAY_MONITOR(port, path) \
  always @(posedge engine_clock) \
    note_replays(port, path.splice_fire, path.splice_list, path.closed_move, path.closed_entry, path.to_woken, \
                 path.to_list, path.exit_list, path.exit_id, path.replay_read, path.replay_pick);

  `TB_REPLAY_MONITOR(0, `TB_PORT0)
  `TB_REPLAY_MONITOR(1, `TB_PORT1)
  `TB_REPLAY_MONITOR(2, `TB_PORT2)
  `TB_REPLAY_MONITOR(3, `TB_PORT3)

  // a pin must be released within PIN_LIMIT cycles of its install, unless a port's descriptor grant
  // is stalled meanwhile; the largest life seen is reported
  localparam integer PIN_LIMIT = 1190;
  // a descriptor pin held across a translation refill of its last woken lookup lives longer
  // (Engine Specification, Refill latency)
  localparam integer CROSSING_PIN_LIMIT = 4413;
  longint pin_since [0:3];
  reg [3:0] pin_excused, pin_crossed;
  integer pin_life_max;
  integer pin_reports;
  initial begin
    pin_life_max = 0;
    pin_reports = 0;
    pin_excused = 4'b0;
    pin_crossed = 4'b0;
  end

  always @(posedge engine_clock) begin : pin_lives
    integer p;
    longint life;
    for (p = 0; p < 4; p = p + 1) begin
      if (`TB_CORE.rst_n !== 1'b1)
        pin_since[p] = -1;
      else if (`TB_REFILL.pin_taken[p] === 1'b1) begin
        pin_since[p] = cycle;
        pin_excused[p] = 1'b0;
        pin_crossed[p] = 1'b0;
      end else if (pin_since[p] >= 0) begin
        life = cycle - pin_since[p];
        if (`TB_PORT0.pin_crossing[p] === 1'b1 || `TB_PORT1.pin_crossing[p] === 1'b1 ||
            `TB_PORT2.pin_crossing[p] === 1'b1 || `TB_PORT3.pin_crossing[p] === 1'b1)
          pin_crossed[p] = 1'b1;
        if (!pin_excused[p] && life > pin_life_max)
          pin_life_max = life;
        if (!pin_excused[p] && life == (pin_crossed[p] ? CROSSING_PIN_LIMIT : PIN_LIMIT) + 1 && pin_reports < 10) begin
          pin_reports = pin_reports + 1;
          error($sformatf("pin %0d still held %0d cycles after its install, limit %0d", p, life,
                          pin_crossed[p] ? CROSSING_PIN_LIMIT : PIN_LIMIT));
        end
        if (`TB_REFILL.pin_released[p] === 1'b1)
          pin_since[p] = -1;
      end
      if (lookup_stalled[0] || lookup_stalled[1] || lookup_stalled[2] || lookup_stalled[3])
        pin_excused[p] = 1'b1;
    end
  end
  // refills against write starts: a write start of an entry on a refill's region, or of a
  // registration whose range holds its block, after the refill's command was issued and before its
  // install is granted must drop it, so every install matches an outstanding refill that no write
  // start has marked; the refill unit may drop more
  localparam integer REFILLS = 16;
  reg refill_open [0:REFILLS-1];
  reg refill_xlat [0:REFILLS-1];
  reg [17:0] refill_key [0:REFILLS-1];
  reg refill_marked [0:REFILLS-1];
  reg refill_returned [0:REFILLS-1];
  longint refill_order [0:REFILLS-1];
  longint refill_issued;
  longint refill_installs;
  longint refill_marks;
  longint refill_late_marks;
  initial begin
    for (k_init = 0; k_init < REFILLS; k_init = k_init + 1)
      refill_open[k_init] = 1'b0;
    refill_issued = 0;
    refill_installs = 0;
    refill_marks = 0;
    refill_late_marks = 0;
  end

  task automatic refill_install(input reg xlat, input [17:0] key);
    integer k;
    integer found;
    found = -1;
    for (k = 0; k < REFILLS; k = k + 1)
      if (refill_open[k] && refill_returned[k] && refill_xlat[k] == xlat && refill_key[k] == key)
        found = k;
    if (found < 0)
      error($sformatf("%s refill of %h installed with no unmarked refill returned for it", xlat ? "translation" : "descriptor",
                      xlat ? {key, 2'b00} : {4'h0, key[15:0]}));
    else
      refill_open[found] = 1'b0;
    refill_installs = refill_installs + 1;
  endtask

  // sampled mid-cycle, since a stall is released at the rising edge
  always @(negedge engine_clock) begin : refill_monitor
    integer k, e, lane, slot;
    integer oldest;
    reg [17:0] key;
    reg [15:0] starting;
    if (`TB_CORE.rst_n !== 1'b1) begin
      for (k = 0; k < REFILLS; k = k + 1)
        refill_open[k] = 1'b0;
    end else begin
      // an install granted in the cycle of a write start goes ahead
      if (`TB_REFILL.desc_install_valid === 1'b1 && `TB_REFILL.desc_install_grant === 1'b1)
        refill_install(1'b0, {2'b00, `TB_REFILL.desc_install_region});
      if (`TB_REFILL.xlat_install_valid === 1'b1 && `TB_REFILL.xlat_install_grant === 1'b1)
        refill_install(1'b1, `TB_REFILL.xlat_install_index);

      // data return in issue order
      if (`TB_REFILL.refill_read_valid === 1'b1 && `TB_REFILL.refill_read_last === 1'b1) begin
        oldest = -1;
        for (k = 0; k < REFILLS; k = k + 1)
          if (refill_open[k] && !refill_returned[k] && (oldest < 0 || refill_order[k] < refill_order[oldest]))
            oldest = k;
        if (oldest < 0)
          error("refill data returned with no refill outstanding");
        else begin
          refill_returned[oldest] = 1'b1;
          if (refill_marked[oldest])
            refill_open[oldest] = 1'b0;
        end
      end

      // a drop of a returned refill that no write start marked closes it as well
      for (slot = 0; slot < 4; slot = slot + 1)
        if (`TB_REFILL.dropped[slot] === 1'b1) begin
          oldest = -1;
          for (k = 0; k < REFILLS; k = k + 1)
            if (refill_open[k] && refill_returned[k] && refill_xlat[k] == `TB_REFILL.xlat[slot] &&
                refill_key[k] == `TB_REFILL.key[18*slot +: 18] && (oldest < 0 || refill_order[k] < refill_order[oldest]))
              oldest = k;
          if (oldest >= 0)
            refill_open[oldest] = 1'b0;
        end

      // write starts as the lanes report them
      starting = 16'b0;
      for (lane = 0; lane < 4; lane = lane + 1)
        if (`TB_CORE.write_start_valid[lane] === 1'b1)
          starting[`TB_CORE.write_start_entry[4*lane +: 4]] = 1'b1;
      for (e = 0; e < 16; e = e + 1)
        if (starting[e])
          for (k = 0; k < REFILLS; k = k + 1)
            if (refill_open[k] && (refill_xlat[k] ?
                  `TB_REFILL.tracker_register[e] === 1'b1 && `TB_REFILL.tracker_range_known[e] === 1'b1 &&
                  `TB_REFILL.tracker_first_block[16*e +: 16] <= refill_key[k][17:2] &&
                  refill_key[k][17:2] <= `TB_REFILL.tracker_last_block[16*e +: 16] :
                  `TB_REFILL.tracker_region[16*e +: 16] == refill_key[k][15:0])) begin
              if (refill_returned[k]) begin
                refill_late_marks = refill_late_marks + 1;
                refill_open[k] = 1'b0;
              end else if (!refill_marked[k]) begin
                refill_marks = refill_marks + 1;
                refill_marked[k] = 1'b1;
              end
            end

      if (`TB_REFILL.refill_cmd_valid === 1'b1 && `TB_REFILL.refill_cmd_ready === 1'b1) begin
        key = `TB_REFILL.refill_cmd_address[24] ? `TB_REFILL.refill_cmd_address[22:5] :
                                                  {2'b00, `TB_REFILL.refill_cmd_address[20:5]};
        k = 0;
        while (k < REFILLS && refill_open[k])
          k = k + 1;
        if (k == REFILLS)
          error("more refills outstanding than the monitor holds");
        else begin
          refill_open[k] = 1'b1;
          refill_xlat[k] = `TB_REFILL.refill_cmd_address[24];
          refill_key[k] = key;
          refill_marked[k] = 1'b0;
          refill_returned[k] = 1'b0;
          refill_order[k] = refill_issued;
        end
        refill_issued = refill_issued + 1;
      end
    end
  end

  // an engine reset abandons the lookups in flight and clears the generator counters
  longint lookups_abandoned;
  initial lookups_abandoned = 0;

  task automatic abandon_lookups;
    integer k;
    for (k = 0; k < 1024; k = k + 1)
      if (lookup_open[k]) begin
        lookup_open[k] = 1'b0;
        lookups_abandoned = lookups_abandoned + 1;
      end
    for (k = 0; k < 4; k = k + 1) begin
      lookups_issued[k] = 0;
      lookups_done[k] = 0;
    end
  endtask

  // domain resets as the core sees them
  reg engine_reset_seen;
  reg sdram_reset_seen;
  reg bridge_reset_seen;
  initial begin
    engine_reset_seen = 1'b1;
    sdram_reset_seen = 1'b1;
    bridge_reset_seen = 1'b1;
  end

  always @(`TB_CORE.rst_n)
    if ((`TB_CORE.rst_n === 1'b0) != engine_reset_seen) begin
      engine_reset_seen = `TB_CORE.rst_n === 1'b0;
      $fdisplay(events, "X %0d engine %s", cycle, engine_reset_seen ? "assert" : "release");
    end
  always @(`TB_CORE.sdr_rst_n)
    if ((`TB_CORE.sdr_rst_n === 1'b0) != sdram_reset_seen) begin
      sdram_reset_seen = `TB_CORE.sdr_rst_n === 1'b0;
      $fdisplay(events, "X %0d sdram %s", cycle, sdram_reset_seen ? "assert" : "release");
    end
  always @(`TB_CORE.brg_rst_n)
    if ((`TB_CORE.brg_rst_n === 1'b0) != bridge_reset_seen) begin
      bridge_reset_seen = `TB_CORE.brg_rst_n === 1'b0;
      $fdisplay(events, "X %0d bridge %s", cycle, bridge_reset_seen ? "assert" : "release");
    end

  // a domain reset alone: asserted at once, released on a clock edge of the domain
  task automatic reset_domain(input string domain, input integer cycles);
    longint start;
    integer waited;
    start = cycle;
    if (domain == "engine") begin
      host.engine_reset_begin();

      // Icarus joins the core's reset input with the net of fre_top that also resets the bridge
      // clock monitor, so the monitor's verdict is held to keep the bridge domain out of the reset
      if (`TB_MONITOR.alive_register === 1'b1)
        force `TB_MONITOR.alive_register = 1'b1;
      else
        force `TB_MONITOR.alive_register = 1'b0;
      force `TB_CORE.rst_n = 1'b0;
      abandon_lookups();
      repeat (cycles) @(posedge sdram_clock);
      waited = 0;
      while (`TB_CORE.sdram_idle !== 1'b1 && waited < 100000) begin
        @(posedge sdram_clock);
        waited = waited + 1;
      end
      if (`TB_CORE.sdram_idle !== 1'b1)
        error("sdram_idle never rose during an engine reset");
      @(posedge engine_clock);
      #1.5;
      release `TB_CORE.rst_n;
      release `TB_MONITOR.alive_register;
      disturb(start, cycle + 2000);
      host.engine_reset_end();
    end else if (domain == "sdram") begin
      force `TB_CORE.sdr_rst_n = 1'b0;
      repeat (cycles) @(posedge sdram_clock);
      #1.5;
      release `TB_CORE.sdr_rst_n;
      disturb(start, cycle + 200);
    end else if (domain == "bridge") begin
      host.link_lost();
      bridge.flush();
      force `TB_CORE.brg_rst_n = 1'b0;
      repeat (cycles) @(posedge bridge_clk);
      #1.5;
      release `TB_CORE.brg_rst_n;
      @(posedge bridge_clk);
      host.link_restored();
    end else
      error($sformatf("unknown reset domain %s", domain));
  endtask

  // descriptor-table writes that the DMA takes from the lanes, which time a press of the button
  longint descriptor_writes;
  realtime descriptor_write_time;
  initial descriptor_writes = 0;

  wire [3:0] descriptor_write_taken = {
    `TB_DMA.lane3_write_cmd_valid === 1'b1 && `TB_DMA.lane3_write_cmd_ready === 1'b1 && `TB_DMA.lane3_write_cmd_address[25:24] === 2'd0,
    `TB_DMA.lane2_write_cmd_valid === 1'b1 && `TB_DMA.lane2_write_cmd_ready === 1'b1 && `TB_DMA.lane2_write_cmd_address[25:24] === 2'd0,
    `TB_DMA.lane1_write_cmd_valid === 1'b1 && `TB_DMA.lane1_write_cmd_ready === 1'b1 && `TB_DMA.lane1_write_cmd_address[25:24] === 2'd0,
    `TB_DMA.lane0_write_cmd_valid === 1'b1 && `TB_DMA.lane0_write_cmd_ready === 1'b1 && `TB_DMA.lane0_write_cmd_address[25:24] === 2'd0};

  always @(posedge engine_clock)
    if (descriptor_write_taken != 4'b0000) begin
      descriptor_write_time = $realtime;
      descriptor_writes = descriptor_writes + $countones(descriptor_write_taken);
    end

  // cable pulled: the bridge clock stops and the chip loses its buffers
  task automatic pull_cable(input integer cycles);
    host.link_lost();
    bridge.stop_clock();
    repeat (cycles) @(posedge engine_clock);
    bridge.start_clock();
    wait (`TB_CORE.brg_rst_n === 1'b1);
    @(posedge bridge_clk);
    host.link_restored();
  endtask

  // stalls hold the ready of a DMA requester low, as seen by both sides; they are forced and released
  // on the falling edge, so that the design sees the whole stall from the next rising edge on
  task automatic stall(input string point, input integer cycles);
    longint start;
    start = cycle;
    $fdisplay(events, "Y %0d %s start", cycle, point);
    if (point == "refill") begin
      force `TB_DMA.refill_cmd_ready = 1'b0;
      repeat (cycles) @(negedge engine_clock);
      release `TB_DMA.refill_cmd_ready;
    end else if (point == "fetch") begin
      force `TB_DMA.fetch_cmd_ready = 1'b0;
      repeat (cycles) @(negedge engine_clock);
      release `TB_DMA.fetch_cmd_ready;
    end else if (point == "landing") begin
      force `TB_DMA.landing_cmd_ready = 1'b0;
      repeat (cycles) @(negedge engine_clock);
      release `TB_DMA.landing_cmd_ready;
    end else if (point == "lane_read") begin
      force `TB_DMA.lane0_read_cmd_ready = 1'b0;
      force `TB_DMA.lane1_read_cmd_ready = 1'b0;
      force `TB_DMA.lane2_read_cmd_ready = 1'b0;
      force `TB_DMA.lane3_read_cmd_ready = 1'b0;
      repeat (cycles) @(negedge engine_clock);
      release `TB_DMA.lane0_read_cmd_ready;
      release `TB_DMA.lane1_read_cmd_ready;
      release `TB_DMA.lane2_read_cmd_ready;
      release `TB_DMA.lane3_read_cmd_ready;
    end else if (point == "lane_write") begin
      force `TB_DMA.lane0_write_cmd_ready = 1'b0;
      force `TB_DMA.lane1_write_cmd_ready = 1'b0;
      force `TB_DMA.lane2_write_cmd_ready = 1'b0;
      force `TB_DMA.lane3_write_cmd_ready = 1'b0;
      repeat (cycles) @(negedge engine_clock);
      release `TB_DMA.lane0_write_cmd_ready;
      release `TB_DMA.lane1_write_cmd_ready;
      release `TB_DMA.lane2_write_cmd_ready;
      release `TB_DMA.lane3_write_cmd_ready;
    end else if (point == "sdram") begin
      force `TB_DMA.fetch_cmd_ready = 1'b0;
      force `TB_DMA.lane0_read_cmd_ready = 1'b0;
      force `TB_DMA.lane1_read_cmd_ready = 1'b0;
      force `TB_DMA.lane2_read_cmd_ready = 1'b0;
      force `TB_DMA.lane3_read_cmd_ready = 1'b0;
      force `TB_DMA.lane0_write_cmd_ready = 1'b0;
      force `TB_DMA.lane1_write_cmd_ready = 1'b0;
      force `TB_DMA.lane2_write_cmd_ready = 1'b0;
      force `TB_DMA.lane3_write_cmd_ready = 1'b0;
      force `TB_DMA.refill_cmd_ready = 1'b0;
      force `TB_DMA.landing_cmd_ready = 1'b0;
      repeat (cycles) @(negedge engine_clock);
      release `TB_DMA.fetch_cmd_ready;
      release `TB_DMA.lane0_read_cmd_ready;
      release `TB_DMA.lane1_read_cmd_ready;
      release `TB_DMA.lane2_read_cmd_ready;
      release `TB_DMA.lane3_read_cmd_ready;
      release `TB_DMA.lane0_write_cmd_ready;
      release `TB_DMA.lane1_write_cmd_ready;
      release `TB_DMA.lane2_write_cmd_ready;
      release `TB_DMA.lane3_write_cmd_ready;
      release `TB_DMA.refill_cmd_ready;
      release `TB_DMA.landing_cmd_ready;
    end else if (point == "lookup_descriptor0") begin
      force `TB_PORT0.desc_read_grant = 1'b0;
      lookup_stalled[0] = 1'b1;
      repeat (cycles) @(negedge engine_clock);
      release `TB_PORT0.desc_read_grant;
      lookup_stalled[0] = 1'b0;
    end else if (point == "lookup_descriptor1") begin
      force `TB_PORT1.desc_read_grant = 1'b0;
      lookup_stalled[1] = 1'b1;
      repeat (cycles) @(negedge engine_clock);
      release `TB_PORT1.desc_read_grant;
      lookup_stalled[1] = 1'b0;
    end else if (point == "lookup_descriptor2") begin
      force `TB_PORT2.desc_read_grant = 1'b0;
      lookup_stalled[2] = 1'b1;
      repeat (cycles) @(negedge engine_clock);
      release `TB_PORT2.desc_read_grant;
      lookup_stalled[2] = 1'b0;
    end else if (point == "lookup_descriptor3") begin
      force `TB_PORT3.desc_read_grant = 1'b0;
      lookup_stalled[3] = 1'b1;
      repeat (cycles) @(negedge engine_clock);
      release `TB_PORT3.desc_read_grant;
      lookup_stalled[3] = 1'b0;
    end else
      error($sformatf("unknown stall point %s", point));
    $fdisplay(events, "Y %0d %s end", cycle, point);
    disturb(start, cycle);
  endtask

  // background actions started by the case runner
  localparam integer ACTIONS = 15;
  integer action_cycles [0:ACTIONS-1];
  reg action_go [0:ACTIONS-1];
  reg action_started [0:ACTIONS-1];
  integer action_init;
  initial
    for (action_init = 0; action_init < ACTIONS; action_init = action_init + 1) begin
      action_go[action_init] = 1'b0;
      action_started[action_init] = 1'b0;
    end

  // returns once the action has taken hold (stall forced, reset asserted, clock stopped)
  task automatic start_action(input integer action, input integer cycles);
    if (action_go[action])
      error($sformatf("action %0d started again before it ended", action));
    action_cycles[action] = cycles;
    action_started[action] = 1'b0;
    action_go[action] = 1'b1;
    wait (action_started[action]);
  endtask

  task automatic perform(input integer action, input integer cycles);
    // an engine reset or a stall lands between two edges, so that no monitor sees a transfer in the cycle
    // it lands and the design sees it from a whole edge
    if (action <= 6 || action >= 10 && action <= 13)
      @(negedge engine_clock);
    if (action != 14)
      action_started[action] = 1'b1;
    case (action)
      0: stall("refill", cycles);
      1: stall("fetch", cycles);
      2: stall("landing", cycles);
      3: stall("lane_read", cycles);
      4: stall("lane_write", cycles);
      5: stall("sdram", cycles);
      6: reset_domain("engine", cycles);
      7: reset_domain("sdram", cycles);
      8: reset_domain("bridge", cycles);
      9: pull_cable(cycles);
      14: press_button(cycles);
      default: stall($sformatf("lookup_descriptor%0d", action - 10), cycles);
    endcase
  endtask

  genvar action_index;
  generate
    for (action_index = 0; action_index < ACTIONS; action_index = action_index + 1) begin : actions
      always begin
        wait (action_go[action_index]);
        perform(action_index, action_cycles[action_index]);
        action_go[action_index] = 1'b0;
      end
    end
  endgenerate

  // the button synchronizer samples on the rising oscillator edge, which a press or release avoids
  task automatic clear_of_oscillator_edge;
    real phase;
    phase = $realtime - 40.0 * $floor($realtime / 40.0);
    if (phase > 19.75 && phase < 20.25)
      #0.5;
  endtask

  // a press of the reset button: the system reset lands a few oscillator cycles later, and the host
  // takes it as an engine reset of the whole link. A press that lands while a descriptor-table write
  // burst is on the SDRAM pins counts as a hit.
  integer presses;
  integer press_hits;
  initial begin
    presses = 0;
    press_hits = 0;
  end

  task automatic press_button(input integer hold);
    longint start;
    realtime pressed;
    start = cycle;
    clear_of_oscillator_edge();
    pressed = $realtime;
    reset_button_n = 1'b0;
    wait (`TB_CORE.rst_n === 1'b0);
    host.engine_reset_begin();
    abandon_lookups();
    presses = presses + 1;
    if (sdram.write_left > 0 && sdram.write_bank == 0) begin
      press_hits = press_hits + 1;
      $display("tb: press at cycle %0d landed %0.1f ns after it, with %0d of 8 beats of a descriptor-table write burst taken",
               cycle, $realtime - pressed, 8 - sdram.write_left);
    end else
      $display("tb: press at cycle %0d landed %0.1f ns after it, outside every descriptor-table write burst", cycle,
               $realtime - pressed);
    action_started[14] = 1'b1;
    if (pressed + hold > $realtime)
      #(pressed + hold - $realtime);
    clear_of_oscillator_edge();
    reset_button_n = 1'b1;
    wait (`TB_CORE.rst_n === 1'b1);
    disturb(start, cycle + 2000);
    host.engine_reset_end();
  endtask

  // watchdog
  longint progress;
  longint progress_seen;
  longint progress_cycle;
  longint cycle_limit;
  integer stall_limit;
  initial begin
    progress_seen = -1;
    progress_cycle = 0;
    if (!$value$plusargs("max_cycles=%d", cycle_limit))
      cycle_limit = 5000000;
    if (!$value$plusargs("watchdog=%d", stall_limit))
      stall_limit = 300000;
  end

  always @(posedge engine_clock) begin
    progress = host.completions + host.words_received + lookups_total[0] + lookups_total[1] + lookups_total[2] +
               lookups_total[3];
    if (progress != progress_seen) begin
      progress_seen = progress;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > stall_limit) begin
      error($sformatf("watchdog: no progress for %0d cycles (%0d requests outstanding)", stall_limit, host.outstanding));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      error($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_run();
    end
  end

  // simulated time limit, for a clock that never starts
  initial begin
    realtime limit;
    if (!$value$plusargs("max_time_us=%f", limit))
      limit = 0;
    if (limit > 0) begin
      #(limit * 1000.0);
      error("watchdog: simulated time limit reached");
      finish_run();
    end
  end

  // end of run
  reg finishing;
  initial finishing = 1'b0;

  task automatic finish_run;
    integer total;
    integer port;
    if (!finishing) begin
      finishing = 1'b1;
      total = errors + host.errors + sdram.errors + bridge.errors + runner.errors;
      $display("tb: %0d engine cycles, %0d requests posted, %0d completions, %0d lookups", cycle, host.request_count,
               host.completions, lookups_total[0] + lookups_total[1] + lookups_total[2] + lookups_total[3]);
      $display("tb: link: %0d words sent, %0d received, packets %0d queued, %0d acknowledged, upstream %0d accepted%s%s",
               host.words_sent, host.words_received, host.down_top, host.down_acked, host.up_expected,
               host.sync_waiting ? ", sync unanswered" : "", host.engine_down ? ", engine down" : "");
      $display("tb: write permission seen at most %0d cycles after it held", permission_latency_max);
      $display("tb: pins released at most %0d cycles after their install", pin_life_max);
      $display("tb: translation reads lost to a write or drop by port: %0d %0d %0d %0d", xlat_reads_lost[0],
               xlat_reads_lost[1], xlat_reads_lost[2], xlat_reads_lost[3]);
      $display("tb: errors: testbench %0d, host %0d, sdram %0d, bridge %0d, case %0d", errors, host.errors,
               sdram.errors, bridge.errors, runner.errors);
      for (port = 0; port < 4; port = port + 1)
        $fdisplay(events, "A %0d %0d %h %h %h %h %h %h %h %h", cycle, port, fair_requests[port], fair_grants[port],
                  fair_waits[port], fair_wait_max[port], fair_overtake_max[port], fair_contended[port],
                  fair_won[port], replay_wait_max[port]);
      $fdisplay(events, "E %0d end", cycle);
      $fclose(events);
      if (total == 0)
        $display("tb: PASS");
      else
        $display("tb: FAIL");
      $finish;
    end
  endtask

endmodule
