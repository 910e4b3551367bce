  // randomized traffic
  reg traffic_running;
  integer tr_count;
  integer tr_queue_first;
  integer tr_queue_count;
  integer tr_region_base;
  integer tr_region_count;
  integer tr_block_base;
  integer tr_block_count;
  integer tr_pages;
  integer tr_large_percent;
  integer tr_refuse_percent;
  integer tr_cross_percent;
  integer tr_key_percent;
  integer tr_interval;
  integer tr_limit;
  integer tr_page_size_percent;
  integer tr_live;
  integer tr_stale_percent;
  integer tr_exclusive;
  integer tr_key_span;
  integer live_region [0:65535];
  integer live_head;
  integer live_tail;
  longint tr_posted;
  longint tr_posted_registrations;

  reg block_used [0:65535];
  reg rg_owned [0:REGIONS-1];
  integer block_search;
  integer key_port;

  // descriptor lines and translation blocks (modulo the 512 that the translation cache holds) that
  // the key tables use, so that traffic can keep the lookup working set free of conflicts
  integer key_line_region [0:1023];
  integer key_line_count [0:1023];
  integer key_block_region [0:511];
  integer key_block_count [0:511];
  integer key_slot_block [0:255];
  integer key_block_next;

  // key updates wait here for the key writer
  reg [127:0] key_queue [0:255];
  integer key_queue_block [0:255];
  longint key_skipped;
  integer key_queue_head;
  integer key_queue_count;
  longint key_updates;


  // queues
  reg q_configured [0:255];
  integer q_size_log2 [0:255];
  integer q_pd [0:255];
  integer q_base [0:255];
  integer q_producer [0:255];
  integer q_rung [0:255];
  reg q_hold [0:255];
  integer q_outstanding [0:255];
  integer slot_request [0:256*4096-1];
  integer ring_space;

  // regions as the host tables hold them after every completion seen
  reg rg_valid [0:REGIONS-1];
  reg [7:0] rg_variant [0:REGIONS-1];
  integer rg_block [0:REGIONS-1];
  integer rg_pages [0:REGIONS-1];
  integer rg_page_size [0:REGIONS-1];
  integer rg_access [0:REGIONS-1];
  integer rg_pd [0:REGIONS-1];
  integer rg_queue [0:REGIONS-1];
  integer q_last [0:REGIONS-1];
  integer rg_tag [0:REGIONS-1];
  longint rg_length [0:REGIONS-1];
  longint rg_va [0:REGIONS-1];
  integer rg_uid [0:REGIONS-1];
  integer rg_busy [0:REGIONS-1];
  reg rg_touched [0:REGIONS-1];
  reg rg_freed [0:REGIONS-1];
  reg rg_dirty [0:REGIONS-1];
  reg rg_hold [0:REGIONS-1];
  integer rg_ids [0:REGIONS*16-1];

  // projected state for the traffic generator
  reg pj_valid [0:REGIONS-1];
  reg [7:0] pj_variant [0:REGIONS-1];

  // requests, by identifier modulo REQUESTS
  integer request_count;
  integer rq_queue [0:REQUESTS-1];
  integer rq_slot [0:REQUESTS-1];
  integer rq_opcode [0:REQUESTS-1];
  integer rq_region [0:REQUESTS-1];
  integer rq_variant [0:REQUESTS-1];
  integer rq_tag [0:REQUESTS-1];
  integer rq_block [0:REQUESTS-1];
  integer rq_pages [0:REQUESTS-1];
  integer rq_pd [0:REQUESTS-1];
  integer rq_access [0:REQUESTS-1];
  integer rq_page_size [0:REQUESTS-1];
  longint rq_va [0:REQUESTS-1];
  longint rq_length [0:REQUESTS-1];
  integer rq_list [0:REQUESTS-1];
  integer rq_bad_entry [0:REQUESTS-1];
  integer rq_state [0:REQUESTS-1];
  integer rq_allowed [0:REQUESTS-1];
  longint rq_fetch_cycle [0:REQUESTS-1];
  longint rq_decision_cycle [0:REQUESTS-1];
  integer rq_decision_commit [0:REQUESTS-1];
  integer rq_epoch [0:REQUESTS-1];
  reg rq_traffic [0:REQUESTS-1];
  integer outstanding;

  localparam integer POSTED = 1;
  localparam integer COMPLETED = 2;
  localparam integer ABANDONED = 3;

  // tags and expectations
  integer auto_tag;
  reg [7:0] tag_status [0:65535];
  reg tag_seen [0:65535];
  integer tag_expected [0:65535];
  integer expectations;

  // statistics
  longint done_registrations;
  longint done_invalidates;
  longint refusals;
  longint completions;
  longint epoch_registrations;
  longint epoch_invalidates;
  longint epoch_refusals;
  longint visibility_max;
  longint visibility_count;
  longint visibility_excused;
  longint first_fetch_cycle;
  longint last_decision_cycle;
  integer visibility_limit;
  reg visibility_check;

  // page lists in bank 2
  integer list_pointer;

  // key tables of the generators
  integer key_next [0:3];
  reg [127:0] key_entry [0:255];
  reg key_written [0:255];
  integer generator_interval [0:3];
  reg [31:0] control_value;

  reg recovering;

  longint engine_release_cycle;
  longint queue_drops;

  task automatic request_init;
    integer k;
    key_block_next = -1;
    for (k = 0; k < 1024; k = k + 1) begin
      key_line_region[k] = -1;
      key_line_count[k] = 0;
    end
    for (k = 0; k < 512; k = k + 1) begin
      key_block_region[k] = -1;
      key_block_count[k] = 0;
    end
    for (k = 0; k < 256; k = k + 1) begin
      key_slot_block[k] = -1;
      q_configured[k] = 1'b0;
      q_size_log2[k] = 0;
      q_pd[k] = 0;
      q_base[k] = -1;
      q_producer[k] = 0;
      q_rung[k] = 0;
      q_hold[k] = 1'b0;
      q_outstanding[k] = 0;
      key_entry[k] = 128'h0;
      key_written[k] = 1'b0;
    end
    for (k = 0; k < 256 * 4096; k = k + 1)
      slot_request[k] = -1;
    for (k = 0; k < REGIONS * 16; k = k + 1)
      rg_ids[k] = -1;
    for (k = 0; k < REGIONS; k = k + 1) begin
      rg_valid[k] = 1'b0;
      q_last[k] = 0;
      rg_variant[k] = 8'h0;
      rg_block[k] = 0;
      rg_pages[k] = 0;
      rg_page_size[k] = 0;
      rg_access[k] = 0;
      rg_pd[k] = 0;
      rg_queue[k] = 0;
      rg_tag[k] = 0;
      rg_length[k] = 0;
      rg_va[k] = 0;
      rg_uid[k] = 0;
      rg_busy[k] = 0;
      rg_touched[k] = 1'b0;
      rg_freed[k] = 1'b0;
      rg_dirty[k] = 1'b0;
      rg_hold[k] = 1'b0;
      pj_valid[k] = 1'b0;
      pj_variant[k] = 8'h0;
      tag_seen[k] = 1'b0;
      tag_expected[k] = -1;
      tag_status[k] = 8'h0;
    end
    for (k = 0; k < REQUESTS; k = k + 1) begin
      rq_state[k] = 0;
      rq_traffic[k] = 1'b0;
    end
    for (k = 0; k < 4; k = k + 1) begin
      key_next[k] = 0;
      generator_interval[k] = 0;
    end
    ring_space = 32'h3000000;
    request_count = 0;
    outstanding = 0;
    auto_tag = 16'h8000;
    expectations = 0;
    done_registrations = 0;
    done_invalidates = 0;
    refusals = 0;
    completions = 0;
    epoch_registrations = 0;
    epoch_invalidates = 0;
    epoch_refusals = 0;
    visibility_max = 0;
    visibility_count = 0;
    visibility_excused = 0;
    first_fetch_cycle = -1;
    last_decision_cycle = 0;
    visibility_limit = 150;
    visibility_check = 1'b1;
    list_pointer = 0;
    control_value = 32'h1;
    recovering = 1'b0;
    visibility_register = 0;
    visibility_known = 1'b1;
    engine_release_cycle = -1;
    queue_drops = 0;
    key_queue_count = 0;
    key_queue_head = 0;
    key_skipped = 0;
  endtask

  function automatic [47:0] page_address(input integer uid, input integer index, input integer page_size);
    reg [47:0] value;
    reg [31:0] high;
    high = hash32(uid * 1031 + index * 7 + 1);
    value = {high[15:0], hash32(uid * 65537 + index + 12345)};
    value = value & ~((48'd4096 << page_size) - 48'd1);
    page_address = value;
  endfunction

  function automatic [63:0] list_entry(input integer id, input integer index);
    reg [63:0] value;
    value = {16'h0, page_address(request_count_of(id), index, rq_page_size[id])};
    if (index == rq_bad_entry[id]) begin
      if (index % 2 == 0)
        value[48] = 1'b1;
      else
        value[11] = 1'b1;
    end
    list_entry = value;
  endfunction

  integer rq_uid [0:REQUESTS-1];
  function automatic integer request_count_of(input integer id);
    request_count_of = rq_uid[id];
  endfunction

  function automatic integer blocks_of(input integer pages);
    blocks_of = (pages + 15) / 16;
  endfunction

  function automatic integer malformed(input integer id);
    integer shift;
    longint spanned;
    malformed = 0;
    if (rq_opcode[id] != 1 && rq_opcode[id] != 2)
      malformed = 1;
    else if (rq_opcode[id] == 1) begin
      shift = 12 + rq_page_size[id];
      spanned = rq_length[id] == 0 ? 0 : ((rq_va[id] + rq_length[id] - 1) >> shift) - (rq_va[id] >> shift) + 1;
      if (rq_pages[id] == 0 || rq_pages[id] > 512 || rq_length[id] == 0 || spanned > rq_pages[id] ||
          rq_list[id] % 128 != 0 || rq_list[id] / 32'h1000000 != 2 ||
          rq_block[id] + blocks_of(rq_pages[id]) > 65536)
        malformed = 1;
    end
  endfunction

  function automatic [63:0] descriptor_word(input integer region, input integer k);
    reg [63:0] word;
    word = 64'h0;
    if (rg_valid[region]) begin
      case (k)
        0: word = {rg_length[region][31:0], rg_pd[region][9:0], region[15:10], rg_variant[region], rg_access[region][3:0],
                   rg_page_size[region][2:0], 1'b1};
        1: word = {rg_block[region][15:0], rg_va[region][47:0]};
        2: word = {16'h0, rg_tag[region][15:0], 8'h0, rg_queue[region][7:0], 6'h0, rg_pages[region][9:0]};
        default: word = 64'h0;
      endcase
    end else if (k == 0 && rg_freed[region]) begin
      word = {42'h0, region[15:10], rg_variant[region], 8'h0};
    end
    descriptor_word = word;
  endfunction

  // rings above 4,096 slots share entries, so two of their slots 4,096 apart are never in flight together
  function automatic integer slot_entry(input integer q, input integer slot);
    slot_entry = q * 4096 + (slot & ((1 << q_size_log2[q]) - 1) & 4095);
  endfunction

  // queue programming; a commit ends the old ring, so its requests not yet fetched are dropped once
  // a read shows that the write has completed
  task automatic configure_queue(input integer q, input integer size_log2, input integer pd, input integer base);
    integer bytes;
    integer id;
    integer dropped;
    reg [31:0] data;
    if (q_outstanding[q] > 0 && size_log2 != q_size_log2[q])
      error($sformatf("queue %0d programmed with another size while it has requests in flight", q));
    if (base >= 0)
      q_base[q] = base & 32'h3ffffe0;
    else if (q_base[q] < 0 || q_size_log2[q] < size_log2) begin
      bytes = 32 << size_log2;
      ring_space = (ring_space + bytes - 1) / bytes * bytes;
      if (ring_space + bytes > 32'h4000000)
        error("rings do not fit in bank 3");
      q_base[q] = ring_space;
      ring_space = ring_space + bytes;
    end
    q_size_log2[q] = size_log2;
    q_pd[q] = pd;
    q_producer[q] = 0;
    q_rung[q] = 0;
    q_configured[q] = 1'b1;
    reg_write(12'h010, q);
    reg_write(12'h014, q_base[q]);
    reg_write(12'h018, {1'b1, 5'h0, pd[9:0], 12'h0, size_log2[3:0]});
    if (q_outstanding[q] > 0) begin
      reg_read(12'h01c, data);
      dropped = 0;
      for (id = 0; id < REQUESTS; id = id + 1)
        if (rq_state[id] == POSTED && rq_queue[id] == q && rq_fetch_cycle[id] < 0) begin
          if (rq_opcode[id] == 1 && rq_traffic[id])
            traffic_free_range(rq_block[id], blocks_of(rq_pages[id]));
          retire_request(id);
          dropped = dropped + 1;
        end
      queue_drops = queue_drops + dropped;
      $fdisplay(tb_top.events, "H %0d %h", tb_top.cycle, q[7:0]);
      $display("host: cycle %0d: queue %0d committed with %0d requests in flight, %0d of them not fetched and dropped",
               tb_top.cycle, q, q_outstanding[q] + dropped, dropped);
    end
  endtask

  // a clear that meets requests in flight may or may not keep their commits
  task automatic visibility_cleared;
    visibility_register = 0;
    visibility_known = outstanding == 0;
  endtask

  task automatic set_control(input [31:0] value);
    control_value = value;
    reg_write(12'h008, value);
  endtask

  task automatic set_generator(input integer port, input integer interval);
    generator_interval[port] = interval;
    reg_write(12'h080 + 32 * port, {16'h0, interval[7:0], 7'h0, interval != 0});
    if (interval != 0 && !control_value[1])
      set_control(control_value | 32'h2);
  endtask

  task automatic write_key(input integer port, input integer index, input [127:0] entry);
    integer slot;
    integer region;
    slot = port * 64 + index;
    if (key_written[slot]) begin
      region = key_entry[slot][15:0];
      key_line_count[region % 1024] = key_line_count[region % 1024] - 1;
      if (key_slot_block[slot] >= 0)
        key_block_count[key_slot_block[slot] % 512] = key_block_count[key_slot_block[slot] % 512] - 1;
    end
    region = entry[15:0];
    key_line_region[region % 1024] = region;
    key_line_count[region % 1024] = key_line_count[region % 1024] + 1;
    key_slot_block[slot] = key_block_next;
    if (key_block_next >= 0) begin
      key_block_region[key_block_next % 512] = region;
      key_block_count[key_block_next % 512] = key_block_count[key_block_next % 512] + 1;
    end
    key_block_next = -1;
    key_entry[port * 64 + index] = entry;
    key_written[port * 64 + index] = 1'b1;
    reg_write(12'h084 + 32 * port, index);
    reg_write(12'h088 + 32 * port, entry[31:0]);
    reg_write(12'h08c + 32 * port, entry[63:32]);
    reg_write(12'h090 + 32 * port, entry[95:64]);
    reg_write(12'h094 + 32 * port, entry[127:96]);
  endtask

  function automatic [127:0] key_value(input integer region, input integer variant, input integer pd,
                                       input longint va, input longint length, input integer access);
    key_value = {10'h0, access[3:0], length[31:0], va[47:0], pd[9:0], variant[7:0], region[15:0]};
  endfunction

  task automatic append_key(input integer port, input [127:0] entry);
    write_key(port, key_next[port], entry);
    key_next[port] = (key_next[port] + 1) % 64;
  endtask

  // posting
  integer post_id;

  task automatic post_request(input integer q, input integer opcode, input integer region, input integer variant,
                              input integer tag, input integer block, input integer pages, input longint va,
                              input longint length, input integer page_size, input integer access,
                              input integer bad_entry, input integer list_override, input reg traffic);
    integer id;
    integer slot;
    integer k;
    integer j;
    integer chunks;
    integer list;
    integer status_mask;
    reg [63:0] entry;
    reg [63:0] q0;
    reg [63:0] q1;
    reg [63:0] q2;
    reg [63:0] q3;
    reg [32*PAYLOAD_WORDS-1:0] words;

    while (engine_down || recovering)
      @(posedge engine_clock);
    if (!q_configured[q])
      error($sformatf("request posted on queue %0d, which is not programmed", q));
    // completions come out of ring order, so the slot itself must be free, not just the count
    while (q_outstanding[q] >= (1 << q_size_log2[q]) || outstanding >= 1024 || slot_request[slot_entry(q, q_producer[q])] >= 0)
      @(posedge engine_clock);

    id = request_count % REQUESTS;
    if (rq_state[id] == POSTED)
      error("request table overflow");
    rq_uid[id] = request_count;
    request_count = request_count + 1;
    slot = q_producer[q] & 16'hffff;
    q_producer[q] = q_producer[q] + 1;
    q_outstanding[q] = q_outstanding[q] + 1;
    outstanding = outstanding + 1;

    chunks = pages > 0 && pages <= 512 ? blocks_of(pages) : 0;
    if (list_override >= 0)
      list = list_override;
    else begin
      if (list_pointer + 128 * chunks > 32'h1000000)
        list_pointer = 0;
      list = 32'h2000000 + list_pointer;
      list_pointer = list_pointer + 128 * (chunks == 0 ? 1 : chunks);
    end

    rq_queue[id] = q;
    rq_slot[id] = slot;
    rq_opcode[id] = opcode;
    rq_region[id] = region;
    rq_variant[id] = variant;
    rq_tag[id] = tag;
    rq_block[id] = block;
    rq_pages[id] = pages;
    rq_pd[id] = q_pd[q];
    rq_access[id] = access;
    rq_page_size[id] = page_size;
    rq_va[id] = va;
    rq_length[id] = length;
    rq_list[id] = list;
    rq_bad_entry[id] = bad_entry;
    rq_state[id] = POSTED;
    rq_fetch_cycle[id] = -1;
    rq_decision_cycle[id] = -1;
    rq_decision_commit[id] = -1;
    rq_epoch[id] = epoch;
    rq_traffic[id] = traffic;
    slot_request[slot_entry(q, slot)] = id;
    tag_seen[tag] = 1'b0;

    // outcome known only when nothing else is in flight on the region
    if (malformed(id))
      status_mask = 5'b01000;
    else if (rg_busy[region] != 0 || rg_dirty[region])
      status_mask = opcode == 1 ? (bad_entry >= 0 && bad_entry < pages ? 5'b10011 : 5'b00011) : 5'b00101;
    else if (opcode == 1) begin
      status_mask = 0;
      if (rg_valid[region])
        status_mask = status_mask | 5'b00010;
      if (bad_entry >= 0 && bad_entry < pages)
        status_mask = status_mask | 5'b10000;
      if (status_mask == 0)
        status_mask = 5'b00001;
    end else
      status_mask = rg_valid[region] && rg_variant[region] == variant[7:0] ? 5'b00001 : 5'b00100;
    rq_allowed[id] = status_mask;

    // a request on another queue can be fetched before the ones already posted, so theirs become open
    for (k = 0; k < 16; k = k + 1)
      if (rg_ids[region * 16 + k] >= 0 && rq_queue[rg_ids[region * 16 + k]] != q)
        widen(rg_ids[region * 16 + k]);
    j = -1;
    for (k = 0; k < 16; k = k + 1)
      if (rg_ids[region * 16 + k] < 0 && j < 0)
        j = k;
    if (j < 0)
      error($sformatf("more than 16 requests in flight on region %h", region));
    else
      rg_ids[region * 16 + j] = id;
    rg_busy[region] = rg_busy[region] + 1;
    rg_touched[region] = 1'b1;

    q0 = {9'h0, page_size[2:0], access[3:0], tag[15:0], region[15:0], variant[7:0], opcode[7:0]};
    q1 = {16'h0, va[47:0]};
    q2 = {22'h0, pages[9:0], length[31:0]};
    q3 = {16'h0, block[15:0], 6'h0, list[25:0]};
    if (opcode == 2) begin
      q1 = 64'h0;
      q2 = 64'h0;
      q3 = 64'h0;
    end

    $fdisplay(tb_top.events, "P %0d %h %h %h %h %h %h %h %h %h %h %h %h %h", tb_top.cycle, q, slot, opcode,
              region, variant, tag, block, pages, q_pd[q], access, page_size, va[47:0], length[31:0]);
    if (opcode == 1)
      for (k = 0; k < pages && k < 512; k = k + 1)
        $fdisplay(tb_top.events, "L %0d %h %h %h %h", tb_top.cycle, q, slot, k, list_entry(id, k));

    // page list, then the slot
    if (opcode == 1 && list_override < 0) begin
      for (j = 0; j < chunks; j = j + 1) begin
        words[31:0] = list + 128 * j;
        for (k = 0; k < 16; k = k + 1) begin
          entry = 16 * j + k < pages ? list_entry(id, 16 * j + k) : 64'h0;
          words[32 + 64 * k +: 64] = entry;
        end
        send_packet(MEM_WRITE, 33, words);
      end
    end
    words = {q3, q2, q1, q0, 32'h0};
    words[31:0] = (q_base[q] + 32 * (slot & ((1 << q_size_log2[q]) - 1))) & 32'h3ffffff;
    send_packet(MEM_WRITE, 9, words);
    post_id = id;
    if (!q_hold[q])
      ring_doorbell(q);
  endtask

  task automatic widen(input integer id);
    if (!malformed(id))
      rq_allowed[id] = rq_allowed[id] | (rq_opcode[id] == 1 ? 5'b00011 : 5'b00101);
  endtask

  task automatic ring_doorbell(input integer q);
    if (q_rung[q] != q_producer[q]) begin
      send_packet(DOORBELL, 1, {q_producer[q][15:0], 8'h0, q[7:0]});
      q_rung[q] = q_producer[q];
    end
  endtask

  // a doorbell with a chosen producer index and payload bits 15:8, outside the host's own ringing
  task automatic ring_doorbell_at(input integer q, input integer producer, input integer spare);
    send_packet(DOORBELL, 1, {producer[15:0], spare[7:0], q[7:0]});
    q_rung[q] = producer & 16'hffff;
  endtask

  function automatic integer find_request(input integer q, input integer slot);
    integer id;
    find_request = -1;
    if (q >= 0 && q < 256 && q_configured[q]) begin
      id = slot_request[slot_entry(q, slot)];
      if (id >= 0)
        if (rq_state[id] == POSTED && rq_slot[id] == slot)
          find_request = id;
    end
  endfunction

  // probes
  task automatic note_fetch(input integer q, input integer slot);
    integer id;
    id = find_request(q, slot);
    if (id < 0)
      error($sformatf("fetch of queue %0d slot %0d, which holds no posted request", q, slot));
    else if (rq_fetch_cycle[id] >= 0)
      error($sformatf("second fetch of queue %0d slot %0d", q, slot));
    else begin
      rq_fetch_cycle[id] = tb_top.cycle;
      if (first_fetch_cycle < 0)
        first_fetch_cycle = tb_top.cycle;
    end
  endtask

  task automatic note_decision(input integer q, input integer slot, input integer region, input integer commit);
    integer id;
    longint latency;
    id = find_request(q, slot);
    if (id < 0)
      error($sformatf("decision on queue %0d slot %0d, which holds no posted request", q, slot));
    else if (rq_fetch_cycle[id] < 0)
      error($sformatf("decision on queue %0d slot %0d before its fetch", q, slot));
    else if (rq_decision_cycle[id] >= 0)
      error($sformatf("second decision on queue %0d slot %0d", q, slot));
    else begin
      if (region != rq_region[id][15:0] && (rq_opcode[id] == 1 || rq_opcode[id] == 2))
        error($sformatf("decision on queue %0d slot %0d names region %h, request has %h", q, slot, region, rq_region[id]));
      rq_decision_cycle[id] = tb_top.cycle;
      rq_decision_commit[id] = commit;
      last_decision_cycle = tb_top.cycle;
      latency = tb_top.cycle - rq_fetch_cycle[id];
      if (rq_opcode[id] == 1 && rq_pages[id] <= 16 && commit) begin
        if (tb_top.disturbed(rq_fetch_cycle[id]))
          visibility_excused = visibility_excused + 1;
        else begin
          visibility_count = visibility_count + 1;
          if (latency > visibility_max)
            visibility_max = latency;
          if (visibility_check && latency > visibility_limit)
            error($sformatf("registration on queue %0d slot %0d visible after %0d cycles", q, slot, latency));
        end
      end
    end
  endtask

  // completions
  task automatic receive_completion(input [31:0] c0, input [31:0] c1, input [31:0] c2, input [31:0] c3);
    integer id;
    integer q;
    integer slot;
    integer status;
    integer region;
    q = c1[7:0];
    slot = c1[31:16];
    status = c0[7:0];
    id = find_request(q, slot);
    completions = completions + 1;
    $fdisplay(tb_top.events, "C %0d %h %h %h %h %h %h %h %h", tb_top.cycle, q, slot, status, c0[15:8], c0[31:16],
              c2[15:0], c2[23:16], c3[15:0]);
    if (id < 0) begin
      error($sformatf("completion for queue %0d slot %0d, which holds no posted request", q, slot));
    end else begin
      region = rq_region[id];
      if (c0[15:8] != rq_opcode[id][7:0] || c0[31:16] != rq_tag[id][15:0] || c2[15:0] != rq_region[id][15:0] ||
          c2[23:16] != rq_variant[id][7:0] || c1[15:8] != 8'h0 || c2[31:24] != 8'h0 || c3[31:16] != 16'h0)
        error($sformatf("completion %h %h %h %h does not match the request on queue %0d slot %0d", c0, c1, c2, c3, q, slot));
      if (status > 4 || !rq_allowed[id][status])
        error($sformatf("queue %0d slot %0d tag %h: status %h, allowed %b", q, slot, rq_tag[id], status, rq_allowed[id][4:0]));
      if (rq_decision_cycle[id] < 0)
        error($sformatf("completion on queue %0d slot %0d without a decision", q, slot));
      else begin
        if ((rq_decision_commit[id] == 1) != (status == 0))
          error($sformatf("queue %0d slot %0d: decision %0d disagrees with status %h", q, slot, rq_decision_commit[id], status));
        if (c3[15:0] != 16'hffff && (c3[15:0] + 1 < rq_decision_cycle[id] - rq_fetch_cycle[id] ||
                                      c3[15:0] > rq_decision_cycle[id] - rq_fetch_cycle[id] + 1))
          error($sformatf("queue %0d slot %0d: latency field %0d, probes give %0d", q, slot, c3[15:0],
                          rq_decision_cycle[id] - rq_fetch_cycle[id]));
      end
      if (status == 0 && c3[15:0] > visibility_register)
        visibility_register = c3[15:0];
      tag_status[rq_tag[id]] = status;
      tag_seen[rq_tag[id]] = 1'b1;
      if (tag_expected[rq_tag[id]] >= 0) begin
        if (tag_expected[rq_tag[id]] != status)
          error($sformatf("tag %h: status %h, expected %h", rq_tag[id], status, tag_expected[rq_tag[id]]));
        tag_expected[rq_tag[id]] = -1;
        expectations = expectations - 1;
      end
      if (status == 0) begin
        if (rq_opcode[id] == 1) begin
          traffic_release_blocks(region);
          apply_registration(id);
          done_registrations = done_registrations + 1;
          epoch_registrations = epoch_registrations + 1;
        end else begin
          traffic_release_blocks(region);
          rg_valid[region] = 1'b0;
          rg_freed[region] = 1'b1;
          done_invalidates = done_invalidates + 1;
          epoch_invalidates = epoch_invalidates + 1;
        end
        if (rq_traffic[id])
          traffic_key_update(id);
      end else begin
        refusals = refusals + 1;
        epoch_refusals = epoch_refusals + 1;
        if (rq_opcode[id] == 1 && rq_traffic[id])
          traffic_free_range(rq_block[id], blocks_of(rq_pages[id]));
        if (rq_traffic[id] && ((rq_opcode[id] == 1 && status == 1) || (rq_opcode[id] == 2 && status == 2)) &&
            rq_allowed[id] != (1 << status))
          rg_dirty[region] = 1'b1;
      end
      retire_request(id);
    end
  endtask

  task automatic apply_registration(input integer id);
    integer region;
    region = rq_region[id];
    rg_valid[region] = 1'b1;
    rg_variant[region] = rq_variant[id];
    rg_block[region] = rq_block[id];
    rg_pages[region] = rq_pages[id];
    rg_page_size[region] = rq_page_size[id];
    rg_access[region] = rq_access[id];
    rg_pd[region] = rq_pd[id];
    rg_queue[region] = rq_queue[id];
    rg_tag[region] = rq_tag[id];
    rg_length[region] = rq_length[id];
    rg_va[region] = rq_va[id];
    rg_uid[region] = rq_uid[id];
    rg_freed[region] = 1'b0;
    rg_owned[region] = rq_traffic[id];
  endtask

  task automatic retire_request(input integer id);
    integer region;
    integer k;
    region = rq_region[id];
    rq_state[id] = COMPLETED;
    slot_request[slot_entry(rq_queue[id], rq_slot[id])] = -1;
    q_outstanding[rq_queue[id]] = q_outstanding[rq_queue[id]] - 1;
    outstanding = outstanding - 1;
    rg_busy[region] = rg_busy[region] - 1;
    for (k = 0; k < 16; k = k + 1)
      if (rg_ids[region * 16 + k] == id)
        rg_ids[region * 16 + k] = -1;
    if (rg_busy[region] == 0)
      rg_hold[region] = 1'b0;
    if (rg_busy[region] == 0 && rg_dirty[region]) begin
      rg_dirty[region] = 1'b0;
      pj_valid[region] = rg_valid[region];
      pj_variant[region] = rg_variant[region];
    end
  endtask

  task automatic expect_status(input integer tag, input integer status);
    if (tag_seen[tag]) begin
      if (tag_status[tag] != status)
        error($sformatf("tag %h: status %h, expected %h", tag, tag_status[tag], status));
    end else begin
      if (tag_expected[tag] < 0)
        expectations = expectations + 1;
      tag_expected[tag] = status;
    end
  endtask

  task automatic wait_idle(input integer limit);
    integer start;
    start = tb_top.cycle;
    while ((outstanding > 0 || traffic_running || recovering || engine_down) && tb_top.cycle - start < limit)
      @(posedge engine_clock);
    if (outstanding > 0)
      error($sformatf("%0d requests still outstanding after %0d cycles", outstanding, limit));
  endtask

  // host tables, read through the backdoor
  function automatic [63:0] host_descriptor(input integer region, input integer k);
    host_descriptor = tb_top.sdram.backdoor_read64(32 * region + 8 * k);
  endfunction

  function automatic [63:0] host_translation(input integer index);
    host_translation = tb_top.sdram.backdoor_read64(32'h1000000 + 8 * index);
  endfunction

  task automatic check_region(input integer region);
    integer k;
    integer index;
    reg [63:0] expected;
    reg [47:0] frame;
    for (k = 0; k < 4; k = k + 1)
      if (host_descriptor(region, k) != descriptor_word(region, k))
        error($sformatf("region %h descriptor word %0d is %h, expected %h", region, k, host_descriptor(region, k),
                        descriptor_word(region, k)));
    if (rg_valid[region]) begin
      for (k = 0; k < (rg_pages[region] + 3) / 4 * 4; k = k + 1) begin
        index = 16 * rg_block[region] + k;
        frame = page_address(rg_uid[region], k, rg_page_size[region]);
        expected = k < rg_pages[region] ? {16'h0, frame[47:12], 4'h0, rg_variant[region]} : 64'h0;
        if (host_translation(index) != expected)
          error($sformatf("region %h translation %0d (entry %h) is %h, expected %h", region, k, index,
                          host_translation(index), expected));
      end
    end
  endtask

  task automatic check_tables;
    integer region;
    integer checked;
    checked = 0;
    for (region = 0; region < REGIONS; region = region + 1)
      if (rg_touched[region]) begin
        check_region(region);
        checked = checked + 1;
      end
    $display("host: %0d regions checked in the host tables", checked);
  endtask

  // engine reset: requests in flight are abandoned and resolved from the host tables
  task automatic engine_reset_begin;
    engine_down = 1'b1;
    epoch = epoch + 1;
    tx_active = 1'b0;
    up_count = 0;
    tb_top.bridge.flush();
  endtask

  integer candidate_count;
  reg [255:0] candidate [0:63];
  integer candidate_request [0:63];

  task automatic resolve_region(input integer region);
    integer id;
    integer k;
    integer match;
    reg state_valid;
    reg [7:0] state_variant;
    reg [255:0] found;
    reg [255:0] current;
    candidate_count = 0;
    for (k = 0; k < 4; k = k + 1)
      current[64 * k +: 64] = descriptor_word(region, k);
    candidate[0] = current;
    candidate_request[0] = -1;
    candidate_count = 1;
    state_valid = rg_valid[region];
    state_variant = rg_variant[region];
    for (k = 0; k < 4; k = k + 1)
      found[64 * k +: 64] = host_descriptor(region, k);

    // walk the abandoned requests of the region in posting order
    for (id = 0; id < REQUESTS; id = id + 1)
      if (rq_state[id] == ABANDONED && rq_region[id] == region && candidate_count < 64) begin
        if (rq_opcode[id] == 1 && !state_valid && !malformed(id) && !(rq_bad_entry[id] >= 0 && rq_bad_entry[id] < rq_pages[id])) begin
          candidate[candidate_count] = {64'h0,
            {16'h0, rq_tag[id][15:0], 8'h0, rq_queue[id][7:0], 6'h0, rq_pages[id][9:0]},
            {rq_block[id][15:0], rq_va[id][47:0]},
            {rq_length[id][31:0], rq_pd[id][9:0], region[15:10], rq_variant[id][7:0], rq_access[id][3:0], rq_page_size[id][2:0], 1'b1}};
          candidate_request[candidate_count] = id;
          candidate_count = candidate_count + 1;
          state_valid = 1'b1;
          state_variant = rq_variant[id];
        end else if (rq_opcode[id] == 2 && state_valid && state_variant == rq_variant[id][7:0]) begin
          candidate[candidate_count] = {192'h0, 42'h0, region[15:10], state_variant, 8'h0};
          candidate_request[candidate_count] = id;
          candidate_count = candidate_count + 1;
          state_valid = 1'b0;
        end
      end

    match = -1;
    for (k = 0; k < candidate_count; k = k + 1)
      if (candidate[k] == found && match < 0)
        match = k;
    if (match < 0) begin
      error($sformatf("region %h descriptor %h after an engine reset is neither its old nor a new state", region, found));
    end else if (match > 0) begin
      id = candidate_request[match];
      if (rq_opcode[id] == 1) begin
        traffic_release_blocks(region);
        apply_registration(id);
        check_region(region);
      end else begin
        traffic_release_blocks(region);
        rg_valid[region] = 1'b0;
        rg_freed[region] = 1'b1;
      end
    end
  endtask

  task automatic engine_reset_end;
    integer id;
    integer q;
    integer k;
    integer region;
    recovering = 1'b1;
    engine_release_cycle = tb_top.cycle;
    visibility_register = 0;
    visibility_known = 1'b1;

    link_restart();
    epoch_registrations = 0;
    epoch_invalidates = 0;
    epoch_refusals = 0;
    for (k = 0; k < 256; k = k + 1)
      read_done[k] = 1'b0;

    // abandoned requests
    for (id = 0; id < REQUESTS; id = id + 1)
      if (rq_state[id] == POSTED)
        rq_state[id] = ABANDONED;
    for (id = 0; id < REQUESTS; id = id + 1)
      if (rq_state[id] == ABANDONED) begin
        region = rq_region[id];
        if (rg_busy[region] > 0) begin
          resolve_region(region);
          rg_busy[region] = 0;
          rg_dirty[region] = 1'b0;
          pj_valid[region] = rg_valid[region];
          pj_variant[region] = rg_variant[region];
        end
      end
    for (id = 0; id < REQUESTS; id = id + 1)
      if (rq_state[id] == ABANDONED) begin
        if (rq_opcode[id] == 1 && rq_traffic[id] && !(rg_valid[rq_region[id]] && rg_uid[rq_region[id]] == rq_uid[id]))
          traffic_free_range(rq_block[id], blocks_of(rq_pages[id]));
        if (tag_expected[rq_tag[id]] >= 0) begin
          tag_expected[rq_tag[id]] = -1;
          expectations = expectations - 1;
        end
        rq_state[id] = COMPLETED;
      end
    outstanding = 0;
    for (k = 0; k < REGIONS * 16; k = k + 1)
      rg_ids[k] = -1;
    for (k = 0; k < REGIONS; k = k + 1)
      rg_hold[k] = 1'b0;
    for (q = 0; q < 256; q = q + 1)
      q_outstanding[q] = 0;
    for (k = 0; k < 256 * 4096; k = k + 1)
      slot_request[k] = -1;

    engine_down = 1'b0;
    link_restored();
    wait_synchronized();

    // program the engine again
    for (q = 0; q < 256; q = q + 1)
      if (q_configured[q])
        configure_queue(q, q_size_log2[q], q_pd[q], -1);
    for (k = 0; k < 256; k = k + 1)
      if (key_written[k]) begin
        key_block_next = key_slot_block[k];
        write_key(k / 64, k % 64, key_entry[k]);
      end
    for (k = 0; k < 4; k = k + 1)
      if (generator_interval[k] != 0)
        set_generator(k, generator_interval[k]);
    // CONTROL is zero after the reset, so a zero needs no write and a case can read the reset value
    if (control_value != 0)
      set_control(control_value);
    recovering = 1'b0;
  endtask

  `include "host_traffic.svh"
