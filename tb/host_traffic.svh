  integer tr_key_parity;
  integer tr_own_keys;

  initial begin
    traffic_running = 1'b0;
    tr_count = 0;
    tr_queue_first = 0;
    tr_queue_count = 1;
    tr_region_base = 0;
    tr_region_count = 64;
    tr_block_base = 0;
    tr_block_count = 1024;
    tr_pages = 16;
    tr_large_percent = 0;
    tr_refuse_percent = 5;
    tr_cross_percent = 20;
    tr_key_percent = 50;
    tr_interval = 20;
    tr_limit = 64;
    tr_page_size_percent = 10;
    tr_live = 0;
    tr_stale_percent = 100;
    tr_exclusive = 0;
    tr_key_span = 0;
    tr_key_parity = -1;
    tr_own_keys = 0;
    live_head = 0;
    live_tail = 0;
    tr_posted = 0;
    tr_posted_registrations = 0;
    block_search = 0;
    key_port = 0;
    key_updates = 0;
    for (i = 0; i < 65536; i = i + 1) begin
      block_used[i] = 1'b0;
      rg_owned[i] = 1'b0;
    end
  end

  task automatic traffic_free_range(input integer block, input integer count);
    integer k;
    for (k = block; k < block + count && k < 65536; k = k + 1)
      block_used[k] = 1'b0;
  endtask

  task automatic traffic_release_blocks(input integer region);
    if (rg_valid[region] && rg_owned[region]) begin
      traffic_free_range(rg_block[region], blocks_of(rg_pages[region]));
      rg_owned[region] = 1'b0;
    end
  endtask

  function automatic integer traffic_allocate(input integer count);
    integer start;
    integer k;
    integer tries;
    reg free;
    traffic_allocate = -1;
    tries = 0;
    start = block_search;
    while (traffic_allocate < 0 && tries < tr_block_count) begin
      if (start + count > tr_block_count)
        start = 0;
      free = 1'b1;
      for (k = 0; k < count && free; k = k + 1)
        if (block_used[tr_block_base + start + k])
          free = 1'b0;
      if (free) begin
        traffic_allocate = tr_block_base + start;
        for (k = 0; k < count; k = k + 1)
          block_used[tr_block_base + start + k] = 1'b1;
        block_search = start + count;
      end else
        start = start + 1;
      tries = tries + 1;
    end
  endfunction

  function automatic longint traffic_va(input integer region);
    traffic_va = 64'h100000000000 + (longint'(region) << 24);
  endfunction

  // with exclusive keys, a key whose descriptor line or translation block another region's key
  // already uses is dropped
  task automatic queue_key(input [127:0] entry, input integer block);
    integer region;
    region = entry[15:0];
    if (tr_key_parity >= 0 && region % 2 != tr_key_parity)
      key_skipped = key_skipped + 1;
    else if (tr_exclusive != 0 && ((key_line_count[region % 1024] > 0 && key_line_region[region % 1024] != region) ||
        (block >= 0 && key_block_count[block % 512] > 0 && key_block_region[block % 512] != region)))
      key_skipped = key_skipped + 1;
    else if (key_queue_count < 256) begin
      key_queue[(key_queue_head + key_queue_count) % 256] = entry;
      key_queue_block[(key_queue_head + key_queue_count) % 256] = block;
      key_queue_count = key_queue_count + 1;
    end
  endtask

  // keys of recent regions: valid ones, invalidated ones and the next variant
  task automatic traffic_key_update(input integer id);
    integer region;
    integer roll;
    longint span;
    longint offset;
    longint length;
    integer access;
    integer pd;
    region = rq_region[id];
    if (random_below(100) < tr_key_percent) begin
      roll = random_below(100);
      if (rq_opcode[id] == 1) begin
        span = rq_length[id];
        length = tr_key_span != 0 ? span : 1 + random_below(64);
        if (length > span)
          length = span;
        offset = random_below(span > 32'h7fffffff ? 32'h7fffffff : span - length + 1);
        access = rq_access[id] & (1 + random_below(15));
        if (access == 0)
          access = rq_access[id];
        pd = rq_pd[id];
        if (roll < 5)
          pd = pd ^ 1;
        else if (roll < 10)
          access = 15;
        else if (roll < 15)
          offset = span - length + 1 + random_below(4096);
        queue_key(key_value(region, rq_variant[id], pd, rq_va[id] + offset, length, access), rq_block[id]);
      end else if (random_below(100) < tr_stale_percent) begin
        queue_key(key_value(region, rq_variant[id], q_pd[rq_queue[id]], traffic_va(region) + random_below(4096), 8, 1), -1);
        if (roll < 50)
          queue_key(key_value(region, (rq_variant[id] + 1) & 255, q_pd[rq_queue[id]], traffic_va(region) + 4096 + random_below(4096), 8, 1), -1);
      end
    end
  endtask

  reg traffic_start;
  initial begin : traffic_process
    traffic_start = 1'b0;
    forever begin
      wait (traffic_start);
      traffic_start = 1'b0;
      traffic_run();
    end
  end

  // key updates go out between the edges, so their packets never race the requests that the traffic
  // and the case runner post on the rising edge
  initial begin : key_writer
    reg [127:0] entry;
    forever begin
      @(negedge engine_clock);
      if (key_queue_count > 0 && !engine_down && !recovering) begin
        entry = key_queue[key_queue_head];
        key_block_next = key_queue_block[key_queue_head];
        key_queue_head = (key_queue_head + 1) % 256;
        key_queue_count = key_queue_count - 1;
        if (tr_own_keys != 0)
          append_key((entry[15:0] / 2) % 4, entry);
        else begin
          append_key(key_port, entry);
          key_port = (key_port + 1) % 4;
        end
        key_updates = key_updates + 1;
      end
    end
  end

  function automatic integer traffic_queue(input integer region);
    if (random_below(100) < tr_cross_percent || q_last[region] < tr_queue_first || q_last[region] >= tr_queue_first + tr_queue_count)
      traffic_queue = tr_queue_first + random_below(tr_queue_count);
    else
      traffic_queue = q_last[region];
  endfunction

  task automatic traffic_run;
    integer region;
    integer tries;
    integer q;
    integer kind;
    integer pages;
    integer block;
    integer page_size;
    integer offset;
    longint page_bytes;
    integer tag;
    reg posted;
    reg refusal;
    traffic_running = 1'b1;
    tr_posted_registrations = 0;
    while (tr_posted_registrations < tr_count) begin
      while (outstanding >= tr_limit || engine_down || recovering)
        @(posedge engine_clock);
      region = -1;
      tries = 0;
      // with a live bound, the oldest valid region is invalidated once the bound is reached
      if (tr_live > 0 && live_tail - live_head >= tr_live) begin
        tries = 16;
        region = live_region[live_head % 65536];
        if (!pj_valid[region]) begin
          live_head = live_head + 1;
          region = -1;
        end else if (rg_busy[region] >= 2 || rg_dirty[region] || rg_hold[region])
          region = -1;
        else
          live_head = live_head + 1;
      end
      while (region < 0 && tries < 16) begin
        region = tr_region_base + random_below(tr_region_count);
        if (rg_busy[region] >= 2 || rg_dirty[region] || rg_hold[region] || (tr_live > 0 && pj_valid[region]))
          region = -1;
        tries = tries + 1;
      end
      posted = 1'b0;
      if (region >= 0) begin
        q = traffic_queue(region);
        tag = auto_tag;
        auto_tag = auto_tag == 16'hffff ? 16'h8000 : auto_tag + 1;
        refusal = 1'b0;
        if (random_below(100) < tr_refuse_percent && rg_busy[region] == 0) begin
          refusal = 1'b1;
          kind = random_below(5);
          case (kind)
            0: begin
              if (pj_valid[region]) begin
                block = traffic_allocate(1);
                if (block >= 0) begin
                  post_request(q, 1, region, (pj_variant[region] + 1) & 255, tag, block, 4, traffic_va(region), 4 * 4096, 0, 15, -1, -1, 1'b1);
                  posted = 1'b1;
                end
              end else begin
                post_request(q, 2, region, pj_variant[region], tag, 0, 0, 0, 0, 0, 0, -1, -1, 1'b1);
                posted = 1'b1;
              end
            end
            1: begin
              post_request(q, 2, region, (pj_variant[region] + 3) & 255, tag, 0, 0, 0, 0, 0, 0, -1, -1, 1'b1);
              posted = 1'b1;
            end
            2: begin
              post_request(q, 1, region, (pj_variant[region] + 1) & 255, tag, tr_block_base, 0, traffic_va(region), 4096, 0, 15, -1, -1, 1'b0);
              posted = 1'b1;
            end
            3: begin
              post_request(q, 1, region, (pj_variant[region] + 1) & 255, tag, tr_block_base, 4, traffic_va(region) + 4095, 4 * 4096, 0, 15,
                           -1, -1, 1'b0);
              posted = 1'b1;
            end
            default: begin
              block = traffic_allocate(1);
              if (block >= 0) begin
                post_request(q, 1, region, (pj_variant[region] + 1) & 255, tag, block, 16, traffic_va(region), 16 * 4096, 0, 15,
                             random_below(16), -1, 1'b1);
                posted = 1'b1;
              end
            end
          endcase
        end else if (pj_valid[region]) begin
          post_request(q, 2, region, pj_variant[region], tag, 0, 0, 0, 0, 0, 0, -1, -1, 1'b1);
          pj_valid[region] = 1'b0;
          posted = 1'b1;
        end else begin
          pages = random_below(100) < tr_large_percent ? 17 + random_below(496) : tr_pages;
          block = traffic_allocate(blocks_of(pages));
          if (block >= 0) begin
            page_size = random_below(100) < tr_page_size_percent ? random_below(8) : 0;
            page_bytes = longint'(4096) << page_size;
            offset = random_below(4096);
            post_request(q, 1, region, (pj_variant[region] + 1) & 255, tag, block, pages, traffic_va(region) + offset,
                         pages * page_bytes - offset, page_size, 1 + random_below(15), -1, -1, 1'b1);
            pj_valid[region] = 1'b1;
            pj_variant[region] = (pj_variant[region] + 1) & 255;
            live_region[live_tail % 65536] = region;
            live_tail = live_tail + 1;
            tr_posted_registrations = tr_posted_registrations + 1;
            posted = 1'b1;
          end
        end
        if (posted) begin
          if (refusal)
            rg_hold[region] = 1'b1;
          q_last[region] = q;
          tr_posted = tr_posted + 1;
        end
      end
      if (posted)
        repeat (tr_interval) @(posedge engine_clock);
      else
        @(posedge engine_clock);
    end
    traffic_running = 1'b0;
  endtask
