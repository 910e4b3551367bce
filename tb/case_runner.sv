`timescale 1ns/1ps
module case_runner (
  input engine_clock
);

  integer errors;
  reg number_bad;
  string number_text;
  string case_path;
  string frame;
  integer line_number;

  // tokens of the current line
  string token [0:63];
  integer tokens;
  string word [0:31];
  integer words;
  string option_key [0:31];
  string option_value [0:31];
  reg option_used [0:31];
  integer options;

  // lost words already waited for
  longint drops_waited;
  initial drops_waited = 0;
  longint failures_waited;
  initial failures_waited = 0;

  // requirements checked at the end
  string require_metric [0:31];
  real require_value [0:31];
  integer requires;

  initial begin
    errors = 0;
    requires = 0;
    line_number = 0;
    number_bad = 1'b0;
  end

  task automatic case_error(input string text);
    errors = errors + 1;
    $display("case: error in %s line %0d: %s", case_path, line_number, text);
  endtask

  function automatic reg is_space(input byte c);
    is_space = c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13;
  endfunction

  task automatic split_line(input string line);
    integer k;
    integer start;
    byte c;
    string piece;
    tokens = 0;
    start = -1;
    for (k = 0; k <= line.len(); k = k + 1) begin
      if (k < line.len())
        c = line[k];
      else
        c = " ";
      if (c == "#")
        c = " ";
      if (is_space(c)) begin
        if (start >= 0 && tokens < 64) begin
          token[tokens] = line.substr(start, k - 1);
          tokens = tokens + 1;
        end
        start = -1;
      end else if (start < 0)
        start = k;
      if (k < line.len() && line[k] == "#")
        k = line.len() + 1;
    end
    words = 0;
    options = 0;
    for (k = 0; k < tokens; k = k + 1) begin
      start = -1;
      piece = token[k];
      for (integer j = 0; j < piece.len(); j = j + 1)
        if (piece[j] == "=" && start < 0)
          start = j;
      if (start > 0 && options < 32) begin
        option_key[options] = piece.substr(0, start - 1);
        if (start + 1 < piece.len())
          option_value[options] = piece.substr(start + 1, piece.len() - 1);
        else
          option_value[options] = "";
        option_used[options] = 1'b0;
        options = options + 1;
      end else if (words < 32) begin
        word[words] = token[k];
        words = words + 1;
      end
    end
  endtask

  function automatic longint parse_number(input string text);
    integer k;
    integer digit;
    byte c;
    reg hex;
    longint result;
    reg good;
    good = 1'b1;
    result = 0;
    hex = text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X");
    if (text.len() == 0 || (hex && text.len() == 2))
      good = 1'b0;
    for (k = hex ? 2 : 0; k < text.len(); k = k + 1) begin
      c = text[k];
      digit = -1;
      if (c >= "0" && c <= "9")
        digit = c - "0";
      else if (hex && c >= "a" && c <= "f")
        digit = c - "a" + 10;
      else if (hex && c >= "A" && c <= "F")
        digit = c - "A" + 10;
      else if (c == "_")
        digit = -2;
      if (digit == -1)
        good = 1'b0;
      else if (digit >= 0)
        result = hex ? (result << 4) | digit : result * 10 + digit;
    end
    if (!good && !number_bad) begin
      number_bad = 1'b1;
      number_text = text;
    end
    parse_number = good ? result : 0;
  endfunction

  function automatic longint number(input string text);
    number = parse_number(text);
  endfunction

  function automatic longint argument(input integer index);
    if (index >= words) begin
      if (!number_bad) begin
        number_bad = 1'b1;
        number_text = $sformatf("(argument %0d missing)", index);
      end
      argument = 0;
    end else
      argument = number(word[index]);
  endfunction

  function automatic reg has_option(input string key);
    integer k;
    has_option = 1'b0;
    for (k = 0; k < options; k = k + 1)
      if (option_key[k] == key)
        has_option = 1'b1;
  endfunction

  function automatic longint option(input string key, input longint default_value);
    integer k;
    option = default_value;
    for (k = 0; k < options; k = k + 1)
      if (option_key[k] == key) begin
        option = number(option_value[k]);
        option_used[k] = 1'b1;
      end
  endfunction

  function automatic string option_text(input string key, input string default_value);
    integer k;
    option_text = default_value;
    for (k = 0; k < options; k = k + 1)
      if (option_key[k] == key) begin
        option_text = option_value[k];
        option_used[k] = 1'b1;
      end
  endfunction

  task automatic check_options;
    integer k;
    for (k = 0; k < options; k = k + 1)
      if (!option_used[k])
        case_error($sformatf("option %s= is not known to %s", option_key[k], word[0]));
  endtask

  function automatic integer status_code(input string text);
    longint value;
    if (text == "done")
      status_code = 0;
    else if (text == "not_free")
      status_code = 1;
    else if (text == "key")
      status_code = 2;
    else if (text == "malformed")
      status_code = 3;
    else if (text == "bad_entry")
      status_code = 4;
    else
      status_code = number(text);
  endfunction

  // names are compared one by one because Icarus mishandles a case statement on strings
  function automatic integer register_address(input string name);
    register_address = -1;
    if (name == "ID")
      register_address = 12'h000;
    if (name == "VERSION")
      register_address = 12'h004;
    if (name == "CONTROL")
      register_address = 12'h008;
    if (name == "STATUS")
      register_address = 12'h00c;
    if (name == "QUEUE_INDEX")
      register_address = 12'h01c;
    if (name == "INJECT_CONTROL")
      register_address = 12'h020;
    if (name == "COUNT_REGISTERED")
      register_address = 12'h040;
    if (name == "COUNT_INVALIDATED")
      register_address = 12'h044;
    if (name == "COUNT_REFUSED")
      register_address = 12'h048;
    if (name == "COUNT_DESC_CORRECTED")
      register_address = 12'h04c;
    if (name == "COUNT_DESC_UNCORRECTABLE")
      register_address = 12'h050;
    if (name == "COUNT_XLAT_CORRECTED")
      register_address = 12'h054;
    if (name == "COUNT_XLAT_UNCORRECTABLE")
      register_address = 12'h058;
    if (name == "COUNT_DESC_REFILL")
      register_address = 12'h05c;
    if (name == "COUNT_XLAT_REFILL")
      register_address = 12'h060;
    if (name == "COUNT_TRANSLATION_FAULT")
      register_address = 12'h064;
    if (name == "VISIBILITY_MAX")
      register_address = 12'h068;
    if (name == "GEN_COUNT_ISSUED0")
      register_address = 12'h098;
    if (name == "GEN_COUNT_DONE0")
      register_address = 12'h09c;
    if (name == "GEN_COUNT_ISSUED1")
      register_address = 12'h0b8;
    if (name == "GEN_COUNT_DONE1")
      register_address = 12'h0bc;
    if (name == "GEN_COUNT_ISSUED2")
      register_address = 12'h0d8;
    if (name == "GEN_COUNT_DONE2")
      register_address = 12'h0dc;
    if (name == "GEN_COUNT_ISSUED3")
      register_address = 12'h0f8;
    if (name == "GEN_COUNT_DONE3")
      register_address = 12'h0fc;
    if (name == "TRACE_CONTROL")
      register_address = 12'h100;
    if (name == "TRACE_STATUS")
      register_address = 12'h10c;
  endfunction

  // cache monitors, from the reads, writes and drops seen at the two caches
`ifndef TB_CORE
`define TB_CORE tb_top.dut.core
`endif
`define RUNNER_DESC `TB_CORE.lookup.desc_cache
`define RUNNER_XLAT `TB_CORE.lookup.xlat_cache
`define RUNNER_PORT(p) `TB_CORE.lookup.ports[p].port

  // After an engine reset every descriptor line and translation entry stays invalid until it is
  // written again, so every read of it before that write must miss. The epoch counts engine
  // resets, the power-up reset being epoch 0.
  integer reset_epoch;
  reg engine_in_reset;
  integer line_written [0:1023];
  integer line_hit [0:1023];
  reg [15:0] line_hit_region [0:1023];
  integer entry_written [0:8191];
  integer entry_hit [0:8191];
  reg [19:0] entry_hit_index [0:8191];

  // expectations in read order, one queue for each lookup port and one for the probe
  reg desc_expect [0:4][0:15];
  reg [15:0] desc_expect_region [0:4][0:15];
  reg [1:0] desc_expect_kind [0:4][0:15];
  reg [1:0] desc_expect_hit [0:4][0:15];
  integer desc_head [0:4];
  integer desc_tail [0:4];
  reg xlat_expect [0:3][0:15];
  reg [19:0] xlat_expect_index [0:3][0:15];
  integer xlat_head [0:3];
  integer xlat_tail [0:3];

  // what the last reset left to check: lookups taken in the first ready cycle and reads of lines
  // and entries that hit before it
  longint first_ready_cycle;
  reg [3:0] first_ready_ports;
  reg [3:0] first_read_seen;
  reg [3:0] first_read_stale;
  integer stale_lines_read;
  integer stale_entries_read;
  integer reset_hits;

  // injected errors as they stand in the rams, and the read results that find them. A line keeps
  // its valid word as written, its data error in word D0 and the region whose tag it holds.
  reg [1:0] line_error [0:1023];
  reg [3:0] line_word [0:1023];
  reg line_word_known [0:1023];
  reg [15:0] line_region [0:1023];
  reg [1:0] entry_error [0:8191];
  reg desc_inject_used;
  reg xlat_inject_used;
  longint desc_arm_cycle;
  reg desc_arm_sweeping;
  reg desc_arm_seen;
  integer outcome_reports;

  // meetings of the commit reservation, for require
  integer probe_drop_reservations;
  integer held_commit_offers;
  integer held_commits;
  longint tally_desc_corrected;
  longint tally_desc_uncorrectable;
  longint tally_xlat_corrected;
  longint tally_xlat_uncorrectable;
  integer tally_unknown;
  integer peak [0:3];

  initial begin : monitor_init
    integer k;
    reset_epoch = 0;
    engine_in_reset = 1'b1;
    for (k = 0; k < 1024; k = k + 1) begin
      line_written[k] = -1;
      line_hit[k] = -1;
      line_error[k] = 2'd0;
      line_word[k] = 4'b0000;
      line_word_known[k] = 1'b1;
      line_region[k] = 16'd0;
    end
    for (k = 0; k < 8192; k = k + 1) begin
      entry_written[k] = -1;
      entry_hit[k] = -1;
      entry_error[k] = 2'd0;
    end
    for (k = 0; k < 5; k = k + 1) begin
      desc_head[k] = 0;
      desc_tail[k] = 0;
    end
    for (k = 0; k < 4; k = k + 1) begin
      xlat_head[k] = 0;
      xlat_tail[k] = 0;
    end
    first_ready_cycle = -1;
    first_ready_ports = 4'b0;
    first_read_seen = 4'b0;
    first_read_stale = 4'b0;
    stale_lines_read = 0;
    stale_entries_read = 0;
    reset_hits = 0;
    desc_inject_used = 1'b0;
    xlat_inject_used = 1'b0;
    desc_arm_cycle = -1;
    desc_arm_sweeping = 1'b0;
    desc_arm_seen = 1'b0;
    outcome_reports = 0;
    probe_drop_reservations = 0;
    held_commit_offers = 0;
    held_commits = 0;
    tally_desc_corrected = 0;
    tally_desc_uncorrectable = 0;
    tally_xlat_corrected = 0;
    tally_xlat_uncorrectable = 0;
    tally_unknown = 0;
    for (k = 0; k < 4; k = k + 1)
      peak[k] = 0;
  end

  // 0 no error, 1 one bit (corrected), 2 two bits (uncorrectable), 3 more
  function automatic [1:0] error_kind(input [71:0] mask);
    integer k;
    integer weight;
    weight = 0;
    for (k = 0; k < 72; k = k + 1)
      weight = weight + mask[k];
    error_kind = weight > 2 ? 2'd3 : weight[1:0];
  endfunction

  // a valid word decodes by its weight: 3 or 4 valid, 2 uncorrectable, 1 corrected and not valid
  function automatic integer word_weight(input [3:0] bits);
    word_weight = bits[0] + bits[1] + bits[2] + bits[3];
  endfunction

  // the result of a descriptor read of a line: the error kind and whether it hits (2 unknown)
  task automatic predict_read(input integer line, input [15:0] region, output reg [1:0] kind, output reg [1:0] hit);
    integer weight;
    weight = word_weight(line_word[line]);
    kind = 2'd0;
    hit = 2'd0;
    if (!line_word_known[line]) begin
      kind = 2'd3;
      hit = 2'd2;
    end else if (weight == 2)
      kind = 2'd2;
    else if (weight >= 3) begin
      kind = line_error[line] != 2'd0 ? line_error[line] : weight == 3 ? 2'd1 : 2'd0;
      hit = kind == 2'd3 ? 2'd2 : kind != 2'd2 && line_region[line][15:10] == region[15:10];
    end else if (weight == 1)
      kind = 2'd1;
  endtask

  function automatic string outcome_name(input hit);
    if (hit)
      outcome_name = "a hit";
    else
      outcome_name = "a miss";
  endfunction

  function automatic string kind_name(input [1:0] kind);
    if (kind == 2'd0)
      kind_name = "no error";
    else if (kind == 2'd1)
      kind_name = "a corrected error";
    else if (kind == 2'd2)
      kind_name = "an uncorrectable error";
    else
      kind_name = "an unknown error";
  endfunction

  task automatic reset_error(input string text);
    reset_hits = reset_hits + 1;
    if (reset_hits <= 10)
      case_error(text);
  endtask

  // reads are taken before the writes and drops of their cycle, since a read of the row that is
  // written or dropped in that cycle is never granted
  always @(posedge engine_clock) begin : cache_monitor
    integer p;
    integer k;
    integer line;
    integer entry;
    integer corrected_now;
    integer uncorrectable_now;
    reg [15:0] region;
    reg [19:0] index;
    reg [1:0] kind;
    reg [3:0] mask;
    reg injected;
    reg [3:0] lowest;
    reg [1:0] predicted;
    reg [1:0] expected_hit;
    reg [1:0] answered;
    reg pending;
    reg write_taken;
    string reader;
    if (`TB_CORE.rst_n !== 1'b1) begin
      if (!engine_in_reset) begin
        reset_epoch = reset_epoch + 1;
        engine_in_reset = 1'b1;
        first_ready_cycle = -1;
        first_ready_ports = 4'b0;
        first_read_seen = 4'b0;
        first_read_stale = 4'b0;
        stale_lines_read = 0;
        stale_entries_read = 0;
        for (k = 0; k < 5; k = k + 1)
          desc_tail[k] = desc_head[k];
        for (k = 0; k < 4; k = k + 1)
          xlat_tail[k] = xlat_head[k];
        for (k = 0; k < 1024; k = k + 1) begin
          line_word[k] = 4'b0000;
          line_word_known[k] = 1'b1;
        end
        for (k = 0; k < 8192; k = k + 1)
          entry_error[k] = 2'd0;
        desc_inject_used = 1'b0;
        xlat_inject_used = 1'b0;
        tally_desc_corrected = 0;
        tally_desc_uncorrectable = 0;
        tally_xlat_corrected = 0;
        tally_xlat_uncorrectable = 0;
        for (k = 0; k < 4; k = k + 1)
          peak[k] = 0;
      end
    end else begin
      engine_in_reset = 1'b0;

      // the first cycle in which the lookup ports are ready
      if (first_ready_cycle < 0 && `TB_CORE.lookup.cache_ready === 1'b1) begin
        first_ready_cycle = tb_top.cycle;
        first_ready_ports = {`RUNNER_PORT(3).lookup_valid === 1'b1 && `RUNNER_PORT(3).lookup_ready === 1'b1,
                             `RUNNER_PORT(2).lookup_valid === 1'b1 && `RUNNER_PORT(2).lookup_ready === 1'b1,
                             `RUNNER_PORT(1).lookup_valid === 1'b1 && `RUNNER_PORT(1).lookup_ready === 1'b1,
                             `RUNNER_PORT(0).lookup_valid === 1'b1 && `RUNNER_PORT(0).lookup_ready === 1'b1};
      end

      // descriptor reads and results
      corrected_now = 0;
      uncorrectable_now = 0;
      for (p = 0; p < 5; p = p + 1) begin
        if (p < 4) begin
          region = `RUNNER_DESC.read_region[16*p +: 16];
          k = `RUNNER_DESC.read_valid[p] === 1'b1 && `RUNNER_DESC.read_grant[p] === 1'b1;
        end else begin
          region = `RUNNER_DESC.probe_region;
          k = `RUNNER_DESC.probe_valid === 1'b1 && `RUNNER_DESC.probe_grant === 1'b1;
        end
        if (k != 0) begin
          line = region[9:0];
          desc_expect[p][desc_tail[p] % 16] = line_written[line] < reset_epoch;
          desc_expect_region[p][desc_tail[p] % 16] = region;
          if (line_written[line] < reset_epoch && line_hit[line] >= 0 && line_hit[line] < reset_epoch &&
              line_hit_region[line] == region)
            stale_lines_read = stale_lines_read + 1;
          if (p < 4 && first_ready_ports[p] && !first_read_seen[p]) begin
            first_read_seen[p] = 1'b1;
            first_read_stale[p] = line_written[line] < reset_epoch && line_hit[line] >= 0 &&
                                  line_hit[line] < reset_epoch && line_hit_region[line] == region;
          end
          predict_read(line, region, predicted, expected_hit);
          desc_expect_kind[p][desc_tail[p] % 16] = predicted;
          desc_expect_hit[p][desc_tail[p] % 16] = expected_hit;
          desc_tail[p] = desc_tail[p] + 1;
          if (predicted == 2'd1)
            corrected_now = corrected_now + 1;
          if (predicted == 2'd2)
            uncorrectable_now = uncorrectable_now + 1;
          if (predicted == 2'd3)
            tally_unknown = tally_unknown + 1;
        end
        if (p < 4)
          k = `RUNNER_DESC.result_valid[p] === 1'b1;
        else
          k = `RUNNER_DESC.probe_result_valid === 1'b1;
        if (k != 0 && desc_head[p] != desc_tail[p]) begin
          region = desc_expect_region[p][desc_head[p] % 16];
          if (p < 4)
            k = `RUNNER_DESC.result_hit[p] === 1'b1;
          else
            k = `RUNNER_DESC.probe_hit === 1'b1;
          if (k != 0 && desc_expect[p][desc_head[p] % 16]) begin
            reader = "the lane probe";
            if (p < 4)
              reader = $sformatf("lookup port %0d", p);
            reset_error($sformatf("%s hit region %h in descriptor line %0d, which has not been written since the engine reset",
                                  reader, region, region[9:0]));
          end
          if (k != 0) begin
            line_hit[region[9:0]] = reset_epoch;
            line_hit_region[region[9:0]] = region;
          end

          // the answer against what the line held when the read was granted
          if (p < 4)
            answered = `RUNNER_DESC.result_uncorrectable[p] === 1'b1 ? 2'd2 : `RUNNER_DESC.result_corrected[p] === 1'b1 ? 2'd1 : 2'd0;
          else
            answered = `RUNNER_DESC.probe_uncorrectable === 1'b1 ? 2'd2 : `RUNNER_DESC.probe_corrected === 1'b1 ? 2'd1 : 2'd0;
          predicted = desc_expect_kind[p][desc_head[p] % 16];
          expected_hit = desc_expect_hit[p][desc_head[p] % 16];
          if (predicted != 2'd3 && (answered != predicted || expected_hit != (k != 0)) && outcome_reports < 10) begin
            outcome_reports = outcome_reports + 1;
            reader = "the lane probe";
            if (p < 4)
              reader = $sformatf("lookup port %0d", p);
            case_error($sformatf("%s read region %h in descriptor line %0d (valid word %b): expected %s with %s, the cache answered %s with %s",
                                 reader, region, region[9:0], line_word[region[9:0]], outcome_name(expected_hit[0]),
                                 kind_name(predicted), outcome_name(k != 0), kind_name(answered)));
          end

          // a probe result with an error, whose drop refuses the reservation being asked for
          if (p == 4 && answered != 2'd0 && `RUNNER_DESC.reserve_valid === 1'b1)
            probe_drop_reservations = probe_drop_reservations + 1;
          desc_head[p] = desc_head[p] + 1;
        end
      end
      tally_desc_corrected = tally_desc_corrected + corrected_now;
      tally_desc_uncorrectable = tally_desc_uncorrectable + uncorrectable_now;
      if (corrected_now > peak[0])
        peak[0] = corrected_now;
      if (uncorrectable_now > peak[1])
        peak[1] = uncorrectable_now;

      // descriptor writes and drops. An injection into word D0 goes to the next write; one into the
      // valid word goes to the next write or drop taken, the write first when both are taken in one
      // cycle, and never to the sweep or to a drop discarded during it.
      if (`RUNNER_DESC.inject_arm !== 1'b1) begin
        desc_inject_used = 1'b0;
        desc_arm_seen = 1'b0;
      end else if (!desc_arm_seen) begin
        desc_arm_seen = 1'b1;
        desc_arm_cycle = tb_top.cycle;
        desc_arm_sweeping = `RUNNER_DESC.ready !== 1'b1;
      end
      pending = `RUNNER_DESC.inject_arm === 1'b1 && !desc_inject_used;
      mask = `RUNNER_DESC.inject_valid === 1'b1 ? `RUNNER_DESC.inject_mask[3:0] : 4'b0000;
      write_taken = `RUNNER_DESC.write_valid === 1'b1 && `RUNNER_DESC.write_grant === 1'b1;
      if (write_taken) begin
        line = `RUNNER_DESC.write_region[9:0];
        line_written[line] = reset_epoch;
        line_region[line] = `RUNNER_DESC.write_region;
        line_word[line] = 4'b1111 ^ (pending ? mask : 4'b0000);
        line_word_known[line] = !pending || word_weight(mask) <= 2;
        line_error[line] = pending && `RUNNER_DESC.inject_valid !== 1'b1 ? error_kind(`RUNNER_DESC.inject_mask) : 2'd0;
        if (pending)
          desc_inject_used = 1'b1;
      end
      if (`RUNNER_DESC.drop_valid === 1'b1 && `RUNNER_DESC.ready === 1'b1) begin
        line = `RUNNER_DESC.drop_region[9:0];
        injected = pending && !write_taken && `RUNNER_DESC.inject_valid === 1'b1;
        line_word[line] = injected ? mask : 4'b0000;
        line_word_known[line] = !injected || word_weight(mask) <= 2;
        if (injected)
          desc_inject_used = 1'b1;
      end

      // translation reads and results
      corrected_now = 0;
      uncorrectable_now = 0;
      for (p = 0; p < 4; p = p + 1) begin
        if (`RUNNER_XLAT.read_valid[p] === 1'b1 && `RUNNER_XLAT.read_grant[p] === 1'b1) begin
          index = `RUNNER_XLAT.read_index[20*p +: 20];
          entry = index[12:0];
          xlat_expect[p][xlat_tail[p] % 16] = entry_written[entry] < reset_epoch;
          xlat_expect_index[p][xlat_tail[p] % 16] = index;
          xlat_tail[p] = xlat_tail[p] + 1;
          if (entry_written[entry] < reset_epoch && entry_hit[entry] >= 0 && entry_hit[entry] < reset_epoch &&
              entry_hit_index[entry] == index)
            stale_entries_read = stale_entries_read + 1;
          if (entry_error[entry] == 2'd1)
            corrected_now = corrected_now + 1;
          if (entry_error[entry] == 2'd2)
            uncorrectable_now = uncorrectable_now + 1;
          if (entry_error[entry] == 2'd3)
            tally_unknown = tally_unknown + 1;
        end
        if (`RUNNER_XLAT.result_valid[p] === 1'b1 && xlat_head[p] != xlat_tail[p]) begin
          index = xlat_expect_index[p][xlat_head[p] % 16];
          if (`RUNNER_XLAT.result_hit[p] === 1'b1 && xlat_expect[p][xlat_head[p] % 16])
            reset_error($sformatf("lookup port %0d hit translation %h in entry %0d, which has not been written since the engine reset",
                                  p, index, index[12:0]));
          if (`RUNNER_XLAT.result_hit[p] === 1'b1) begin
            entry_hit[index[12:0]] = reset_epoch;
            entry_hit_index[index[12:0]] = index;
          end
          xlat_head[p] = xlat_head[p] + 1;
        end
      end
      tally_xlat_corrected = tally_xlat_corrected + corrected_now;
      tally_xlat_uncorrectable = tally_xlat_uncorrectable + uncorrectable_now;
      if (corrected_now > peak[2])
        peak[2] = corrected_now;
      if (uncorrectable_now > peak[3])
        peak[3] = uncorrectable_now;

      // translation writes and drops; an injection goes to the lowest entry of its write
      if (`RUNNER_XLAT.inject_arm !== 1'b1)
        xlat_inject_used = 1'b0;
      mask = `RUNNER_XLAT.write_mask;
      if (`RUNNER_XLAT.write_valid === 1'b1 && `RUNNER_XLAT.write_grant === 1'b1 && mask != 4'd0) begin
        injected = `RUNNER_XLAT.inject_arm === 1'b1 && !xlat_inject_used;
        kind = error_kind(`RUNNER_XLAT.inject_mask);
        lowest = mask & ~(mask - 4'd1);
        for (k = 0; k < 4; k = k + 1)
          if (mask[k]) begin
            entry = {`RUNNER_XLAT.write_index[12:2], k[1:0]};
            entry_written[entry] = reset_epoch;
            entry_error[entry] = injected && lowest[k] ? kind : 2'd0;
          end
        if (injected)
          xlat_inject_used = 1'b1;
      end
      if (`RUNNER_XLAT.drop_valid === 1'b1 && `RUNNER_XLAT.drop_grant === 1'b1)
        entry_error[`RUNNER_XLAT.drop_index[12:0]] = 2'd0;
    end
  end

  // a commit presented without a reservation is held, and another lane offers a commit of another line
  always @(posedge engine_clock) begin : commit_holds
    integer l;
    reg offered;
    offered = 1'b0;
    for (l = 0; l < 4; l = l + 1)
      if (`TB_CORE.front.lane_commit_valid[l] === 1'b1 &&
          `TB_CORE.front.lane_commit_region[16*l +: 10] !== `RUNNER_DESC.write_region[9:0])
        offered = 1'b1;
    if (`TB_CORE.rst_n === 1'b1 && `RUNNER_DESC.write_commit === 1'b1 && `RUNNER_DESC.reserved !== 1'b1) begin
      held_commits = held_commits + 1;
      if (offered)
        held_commit_offers = held_commit_offers + 1;
    end
  end

  // generator draws checked against the port's key table: every lookup lies inside one entry's
  // range, and with cover the draws reach every offset of a short entry and both halves of a long one
  reg range_active;
  integer range_port;
  integer range_left;
  reg [63:0] range_seen [0:63];
  reg range_low [0:63];
  reg range_high [0:63];
  integer range_reports;
  initial begin
    range_active = 1'b0;
    range_reports = 0;
  end

  // spacing of accepted lookups, for lookup_gaps and lookups_quiet
  longint accepted [0:3];
  longint accepted_last [0:3];
  longint window_start [0:3];
  integer gap_port;
  integer gap_left;
  reg gap_fresh;
  longint gap_least;
  longint gap_largest;
  initial begin : gap_init
    integer k;
    for (k = 0; k < 4; k = k + 1) begin
      accepted[k] = 0;
      accepted_last[k] = -1;
    end
    gap_port = -1;
    gap_left = 0;
  end

  task automatic note_lookup(input integer port, input [15:0] region, input [7:0] variant, input [9:0] pd,
                             input [47:0] va, input [3:0] access);
    integer k;
    reg found;
    reg [127:0] entry;
    longint span;
    longint offset;
    if (port == gap_port && gap_left > 0 && gap_fresh)
      gap_fresh = 1'b0;
    else if (port == gap_port && gap_left > 0) begin
      if (gap_least < 0 || tb_top.cycle - accepted_last[port] < gap_least)
        gap_least = tb_top.cycle - accepted_last[port];
      if (tb_top.cycle - accepted_last[port] > gap_largest)
        gap_largest = tb_top.cycle - accepted_last[port];
      gap_left = gap_left - 1;
    end
    accepted[port] = accepted[port] + 1;
    accepted_last[port] = tb_top.cycle;
    if (range_active && port == range_port && range_left > 0) begin
      found = 1'b0;
      for (k = 0; k < 64; k = k + 1) begin
        entry = tb_top.host.key_entry[port * 64 + k];
        span = entry[113:82] == 32'd0 ? 1 : longint'(entry[113:82]);
        offset = longint'(va) - longint'(entry[81:34]);
        if (tb_top.host.key_written[port * 64 + k] && entry[15:0] == region && entry[23:16] == variant &&
            entry[33:24] == pd && entry[117:114] == access && offset >= 0 && offset < span) begin
          found = 1'b1;
          if (span <= 64)
            range_seen[k][offset] = 1'b1;
          else if (offset < span / 2)
            range_low[k] = 1'b1;
          else
            range_high[k] = 1'b1;
        end
      end
      if (!found && range_reports < 10) begin
        range_reports = range_reports + 1;
        case_error($sformatf("port %0d lookup on region %h at %h lies outside every key entry", port, region, va));
      end
      range_left = range_left - 1;
    end
  endtask

  // commands
  integer tag;
  longint value;
  reg [31:0] saved [0:15];

  // last fetch-issue slot of each queue in a trace window, and the record that held it
  reg [15:0] trace_slot [0:255];
  integer trace_record [0:255];

  task automatic run_command;
    string command;
    integer q;
    integer region;
    integer pages;
    integer page_size;
    integer port;
    integer k;
    longint va;
    longint length;
    reg [31:0] data;
    reg [31:0] record_data;
    integer issues;
    integer misplaced;
    longint newest;
    reg [71:0] mask;
    reg [127:0] key;
    longint start;
    string text;
    reg [1023:0] payload;

    command = word[0];
    if (has_option("frame")) begin
      text = option_text("frame", "short");
      if (text != "short" && text != "full")
        case_error($sformatf("frame=%s is neither short nor full", text));
      if (text != frame)
        command = "";
    end

    if (command == "") begin
    end else if (command == "queue") begin
      q = argument(1);
      tb_top.host.configure_queue(q, option("size", 6), option("pd", q), option("base", -1));
    end else if (command == "register") begin
      q = argument(1);
      region = argument(2);
      pages = argument(5);
      page_size = option("page_size", 0);
      va = option("va", 64'h100000000000 + (longint'(region) << 24));
      length = option("length", (longint'(pages) << (12 + page_size)) - (va & ((64'd4096 << page_size) - 1)));
      tag = option("tag", tb_top.host.auto_tag);
      if (!has_option("tag"))
        tb_top.host.auto_tag = tb_top.host.auto_tag == 16'hffff ? 16'h8000 : tb_top.host.auto_tag + 1;
      tb_top.host.post_request(q, option("opcode", 1), region, argument(3), tag, argument(4), pages, va, length,
                               page_size, option("access", 15), option("bad_entry", -1), option("list", -1), 1'b0);
    end else if (command == "invalidate") begin
      q = argument(1);
      tag = option("tag", tb_top.host.auto_tag);
      if (!has_option("tag"))
        tb_top.host.auto_tag = tb_top.host.auto_tag == 16'hffff ? 16'h8000 : tb_top.host.auto_tag + 1;
      tb_top.host.post_request(q, option("opcode", 2), argument(2), argument(3), tag, 0, 0, 0, 0, 0, 0, -1, -1, 1'b0);
    end else if (command == "invalidate_run") begin
      q = argument(1);
      for (k = 0; k < argument(2); k = k + 1) begin
        tag = tb_top.host.auto_tag;
        tb_top.host.auto_tag = tb_top.host.auto_tag == 16'hffff ? 16'h8000 : tb_top.host.auto_tag + 1;
        tb_top.host.post_request(q, 2, argument(3) + k % option("regions", 1), argument(4), tag, 0, 0, 0, 0, 0, 0, -1, -1,
                                 1'b0);
      end
    end else if (command == "doorbell") begin
      q = argument(1);
      if (has_option("index"))
        tb_top.host.ring_doorbell_at(q, option("index", 0), option("spare", 0));
      else if (has_option("spare"))
        tb_top.host.ring_doorbell_at(q, tb_top.host.q_producer[q], option("spare", 0));
      else begin
        tb_top.host.q_hold[q] = 1'b0;
        tb_top.host.ring_doorbell(q);
      end
    end else if (command == "hold") begin
      tb_top.host.q_hold[argument(1)] = 1'b1;
    end else if (command == "keys") begin
      port = argument(1);
      region = argument(2);
      va = option("va", tb_top.host.rg_valid[region] ? tb_top.host.rg_va[region] : 64'h100000000000 + (longint'(region) << 24));
      key = tb_top.host.key_value(region, argument(3), option("pd", tb_top.host.rg_valid[region] ? tb_top.host.rg_pd[region] : 0),
                                  va, option("length", 8), option("access", 1));
      if (has_option("index"))
        tb_top.host.write_key(port, option("index", 0), key);
      else
        tb_top.host.append_key(port, key);
    end else if (command == "generator") begin
      tb_top.host.set_generator(argument(1), argument(2));
    end else if (command == "lookups_open") begin
      port = argument(1) & 3;
      k = argument(2);
      value = option("hold", 0);
      length = tb_top.cycle + option("limit", 2000);
      while (!(tb_top.lookups_issued[port] - tb_top.lookups_done[port] == k && tb_top.port_ready[port] === 1'b0) &&
             tb_top.cycle < length)
        @(posedge engine_clock);
      if (tb_top.cycle >= length)
        case_error($sformatf("port %0d never held %0d lookups with lookup_ready low (%0d open)", port, k,
                             tb_top.lookups_issued[port] - tb_top.lookups_done[port]));
      else begin
        length = tb_top.cycle + value;
        while (tb_top.cycle < length && tb_top.lookups_issued[port] - tb_top.lookups_done[port] == k &&
               tb_top.port_ready[port] === 1'b0)
          @(posedge engine_clock);
        if (tb_top.cycle < length)
          case_error($sformatf("port %0d held %0d lookups with lookup_ready %b", port,
                               tb_top.lookups_issued[port] - tb_top.lookups_done[port], tb_top.port_ready[port]));
      end
    end else if (command == "lookup_range") begin
      port = argument(1) & 3;
      for (k = 0; k < 64; k = k + 1) begin
        range_seen[k] = 64'd0;
        range_low[k] = 1'b0;
        range_high[k] = 1'b0;
      end
      range_port = port;
      range_left = argument(2);
      range_active = 1'b1;
      length = tb_top.cycle + option("limit", 100000);
      while (range_left > 0 && tb_top.cycle < length)
        @(posedge engine_clock);
      range_active = 1'b0;
      if (range_left > 0)
        case_error($sformatf("port %0d accepted %0d lookups of %0d", port, argument(2) - range_left, argument(2)));
      else if (option("cover", 1) != 0)
        for (k = 0; k < 64; k = k + 1)
          if (tb_top.host.key_written[port * 64 + k]) begin
            key = tb_top.host.key_entry[port * 64 + k];
            value = key[113:82] == 32'd0 ? 1 : longint'(key[113:82]);
            if (value <= 64 && range_seen[k] != (value == 64 ? ~64'd0 : (64'd1 << value) - 64'd1))
              case_error($sformatf("port %0d key entry %0d of length %0d drew offsets %b only", port, k, value,
                                   range_seen[k]));
            if (value > 64 && !(range_low[k] && range_high[k]))
              case_error($sformatf("port %0d key entry %0d of length %0d drew offsets in %s half only", port, k,
                                   value, range_low[k] ? "the lower" : range_high[k] ? "the upper" : "neither"));
          end
    end else if (command == "lookup_gaps") begin
      port = argument(1) & 3;
      k = argument(2);
      value = argument(3);
      gap_least = -1;
      gap_largest = 0;
      gap_left = k;
      gap_fresh = 1'b1;
      gap_port = port;
      length = tb_top.cycle + option("limit", 100000);
      while (gap_left > 0 && tb_top.cycle < length)
        @(posedge engine_clock);
      gap_port = -1;
      $display("case: port %0d: %0d gaps between accepted lookups, %0d to %0d cycles", port, k - gap_left, gap_least,
               gap_largest);
      if (gap_left > 0)
        case_error($sformatf("port %0d accepted %0d lookups of %0d", port, k - gap_left, k));
      else if (gap_least != value)
        case_error($sformatf("port %0d: the closest two lookups were %0d cycles apart, expected %0d", port, gap_least,
                             value));
    end else if (command == "lookups_quiet") begin
      port = argument(1) & 3;
      value = accepted[port];
      repeat (argument(2)) @(posedge engine_clock);
      if (accepted[port] != value)
        case_error($sformatf("port %0d accepted %0d lookups in %0d cycles, expected none", port, accepted[port] - value,
                             argument(2)));
    end else if (command == "lookup_rate") begin
      value = argument(1);
      k = option("per_mille", 500);
      for (port = 0; port < 4; port = port + 1)
        window_start[port] = accepted[port];
      repeat (value) @(posedge engine_clock);
      for (port = 0; port < 4; port = port + 1) begin
        length = accepted[port] - window_start[port];
        $display("case: port %0d: %0d lookups in %0d cycles, %0.6f a cycle", port, length, value,
                 value > 0 ? 1.0 * length / value : 0.0);
        if (length < value * k / 1000)
          case_error($sformatf("port %0d accepted %0d lookups in %0d cycles, fewer than %0d", port, length, value,
                               value * k / 1000));
      end
    end else if (command == "register_wait") begin
      if (`TB_CORE.rst_n === 1'b1 && (tb_top.host.engine_release_cycle < 0 ||
                                      tb_top.cycle - tb_top.host.engine_release_cycle >= option("sent", 200)))
        case_error("register_wait needs an engine reset that holds or has just ended");
      else begin
        tb_top.host.reg_read(option("address", 0), data);
        k = tb_top.host.last_read_tag;
        value = tb_top.host.engine_release_cycle;
        $display("case: read sent %0d cycles and answered %0d cycles after the engine reset ended",
                 tb_top.host.read_pushed[k] - value, tb_top.host.read_arrived[k] - value);
        if (tb_top.host.read_pushed[k] < 0 || tb_top.host.read_pushed[k] - value >= option("sent", 200))
          case_error($sformatf("the read left the host %0d cycles after the reset ended, too late to meet the wait",
                               tb_top.host.read_pushed[k] - value));
        if (tb_top.host.read_arrived[k] - value < option("least", 256))
          case_error($sformatf("the read was answered %0d cycles after the reset ended, before the queue contexts are cleared",
                               tb_top.host.read_arrived[k] - value));
        if (tb_top.host.read_arrived[k] - value > option("most", 400))
          case_error($sformatf("the read was answered %0d cycles after the reset ended, later than %0d",
                               tb_top.host.read_arrived[k] - value, option("most", 400)));
        if (has_option("expect") && data !== option("expect", 0))
          case_error($sformatf("register %h reads %h after the reset, expected %h", option("address", 0), data,
                               option("expect", 0)));
      end
    end else if (command == "expect_visibility_max") begin
      tb_top.host.reg_read(12'h068, data);
      $display("case: VISIBILITY_MAX %h, completions give %h", data, tb_top.host.visibility_register);
      if (!tb_top.host.visibility_known)
        case_error("VISIBILITY_MAX was cleared while requests were in flight, so its value is not known");
      else if (data !== tb_top.host.visibility_register)
        case_error($sformatf("VISIBILITY_MAX is %h, the completions since its clear give %h", data,
                             tb_top.host.visibility_register));
    end else if (command == "stall") begin
      if (words < 3)
        case_error("stall needs a point and a length");
      else begin
        k = word[1] == "refill" ? 0 : word[1] == "fetch" ? 1 : word[1] == "landing" ? 2 : word[1] == "lane_read" ? 3 :
            word[1] == "lane_write" ? 4 : word[1] == "sdram" ? 5 : word[1] == "lookup_descriptor" ? 10 : -1;
        if (k == 10) begin
          port = option("port", 0);
          if (port < 0 || port > 3)
            case_error("port= takes 0 to 3");
          k = 10 + (port & 3);
        end
        if (k < 0)
          case_error($sformatf("unknown stall point %s", word[1]));
        else
          tb_top.start_action(k, argument(2));
      end
    end else if (command == "inject") begin
      value = argument(2);
      start = tb_top.cycle;
      if (words < 2 || (word[1] != "desc" && word[1] != "xlat" && word[1] != "valid"))
        case_error("inject needs desc, xlat or valid");
      if (word[1] == "valid") begin
        if (value < 0 || value > 15)
          case_error("inject valid takes a mask of four bits");
        tb_top.host.reg_write(12'h024, value[3:0]);
        tb_top.host.reg_write(12'h028, 0);
        tb_top.host.reg_write(12'h02c, 0);
        tb_top.host.reg_write(12'h020, 5);
        mask = {68'd0, value[3:0]};
      end else begin
        tb_top.host.reg_write(12'h024, value[31:0]);
        tb_top.host.reg_write(12'h028, value[63:32]);
        tb_top.host.reg_write(12'h02c, option("check", 0));
        tb_top.host.reg_write(12'h020, word[1] == "xlat" ? 3 : 1);
        mask = {option("check", 0) & 8'hff, value[63:0]};
      end
      $fdisplay(tb_top.events, "I %0d %s %h", tb_top.cycle, word[1], mask);

      // with sweep the arm must reach the descriptor cache while its reset sweep runs
      if (option("sweep", 0) != 0) begin
        length = start + option("limit", 2000);
        while (!(desc_arm_seen && desc_arm_cycle >= start) && tb_top.cycle < length)
          @(posedge engine_clock);
        if (!(desc_arm_seen && desc_arm_cycle >= start))
          case_error("the injection never reached the descriptor cache");
        else if (!desc_arm_sweeping)
          case_error($sformatf("the injection reached the descriptor cache in cycle %0d, after its sweep", desc_arm_cycle));
        else
          $display("case: injection armed in cycle %0d, during the descriptor sweep", desc_arm_cycle);
      end
    end else if (command == "reset") begin
      if (words < 2 || (word[1] != "engine" && word[1] != "sdram" && word[1] != "bridge"))
        case_error("reset needs engine, sdram or bridge");
      else
        tb_top.start_action(word[1] == "engine" ? 6 : word[1] == "sdram" ? 7 : 8, option("cycles", 20));
    end else if (command == "press") begin
      if (argument(1) < 1)
        case_error("press needs a hold of one nanosecond or more");
      else begin
        text = option_text("after", "");
        if (text == "descriptor_write") begin
          value = tb_top.descriptor_writes;
          length = tb_top.cycle + option("limit", 100000);
          while (tb_top.descriptor_writes == value && tb_top.cycle < length)
            @(tb_top.descriptor_writes or posedge engine_clock);
          if (tb_top.descriptor_writes == value)
            case_error("no descriptor-table write came to time the press");
          else if (tb_top.descriptor_write_time + option("delay", 0) > $realtime)
            #(tb_top.descriptor_write_time + option("delay", 0) - $realtime);
        end else if (text != "")
          case_error($sformatf("after=%s is not a press trigger", text));
        tb_top.start_action(14, argument(1));
      end
    end else if (command == "expect_press_hits") begin
      $display("case: %0d of %0d presses landed during a descriptor-table write burst", tb_top.press_hits, tb_top.presses);
      if (tb_top.press_hits < argument(1))
        case_error($sformatf("%0d presses landed during a descriptor-table write burst, fewer than %0d", tb_top.press_hits,
                             argument(1)));
    end else if (command == "cable") begin
      if (has_option("hold")) begin
        if (option("hold", 0) < 1)
          case_error("hold= takes one word or more");
        else
          tb_top.bridge.hold_partial(option("hold", 0));
      end
      tb_top.start_action(9, argument(1));
    end else if (command == "hold_up") begin
      if (argument(1) < 1 || argument(1) > 6)
        case_error("hold_up keeps 1 to 6 words of a completion");
      else
        tb_top.bridge.hold_up(argument(1));
    end else if (command == "drop_word") begin
      tb_top.bridge.arm_drop(option("type", -1), option("word", -1), option("skip", 0));
    end else if (command == "drop_packet") begin
      tb_top.bridge.arm_packet_drop(option("type", -1), option("skip", 0));
    end else if (command == "wait_drop") begin
      length = tb_top.cycle + option("limit", 100000);
      while ((tb_top.bridge.drop_armed || tb_top.bridge.packet_drop_armed) && tb_top.cycle < length)
        @(posedge engine_clock);
      if (tb_top.bridge.drop_armed)
        case_error("the armed drop_word never struck");
      else if (tb_top.bridge.packet_drop_armed)
        case_error("the armed drop_packet never struck");
      else if (tb_top.bridge.dropped_words == drops_waited)
        case_error("wait_drop with no word lost since the last one");
      drops_waited = tb_top.bridge.dropped_words;
    end else if (command == "link_bound") begin
      tb_top.host.recovery_limit = argument(1);
    end else if (command == "corrupt_up") begin
      if (option("word", 1) < 1)
        case_error("corrupt_up changes a word after the header");
      tb_top.bridge.arm_corrupt(option("type", -1), option("word", 1), option("skip", 0), option("mask", 1));
    end else if (command == "wait_corrupt") begin
      length = tb_top.cycle + option("limit", 100000);
      while ((tb_top.bridge.corrupt_armed || tb_top.host.check_failures == failures_waited) && tb_top.cycle < length)
        @(posedge engine_clock);
      if (tb_top.bridge.corrupt_armed)
        case_error("the armed corrupt_up never struck");
      else if (tb_top.host.check_failures == failures_waited)
        case_error("the changed upstream word failed no check word");
      failures_waited = tb_top.host.check_failures;
    end else if (command == "link_numbers") begin
      tb_top.host.set_link_numbers(argument(1), argument(2));
    end else if (command == "drift") begin
      if (words < 2)
        case_error("drift needs a ppm value");
      else begin
        text = word[1];
        if (text.substr(0, 0) == "-")
          tb_top.bridge.set_drift(-1.0 * number(text.substr(1, text.len() - 1)));
        else
          tb_top.bridge.set_drift(1.0 * argument(1));
      end
    end else if (command == "wait") begin
      repeat (argument(1)) @(posedge engine_clock);
    end else if (command == "wait_writes") begin
      k = argument(1);
      value = tb_top.sdram.write_bytes[k & 3] + 32 * argument(2);
      length = tb_top.cycle + option("limit", 200000);
      while (tb_top.sdram.write_bytes[k & 3] < value && tb_top.cycle < length)
        @(posedge engine_clock);
      if (tb_top.sdram.write_bytes[k & 3] < value)
        case_error("the SDRAM writes waited for never came");
    end else if (command == "wait_idle") begin
      tb_top.host.wait_idle(option("limit", 400000));
    end else if (command == "expect") begin
      if (words < 3)
        case_error("expect needs a tag and a status");
      else
        tb_top.host.expect_status(argument(1), status_code(word[2]));
    end else if (command == "expect_counter") begin
      if (words < 3 || register_address(word[1]) < 0)
        case_error("expect_counter needs a known register name and a value");
      else begin
        tb_top.host.reg_read(register_address(word[1]), data);
        if (option("at_least", 0) != 0) begin
          if (data === 32'hx || data < argument(2))
            case_error($sformatf("%s is %0d, expected at least %0d", word[1], data, argument(2)));
        end else if (data !== argument(2))
          case_error($sformatf("%s is %0d, expected %0d", word[1], data, argument(2)));
      end
    end else if (command == "mem_write") begin
      if (words != 6 && words != 18)
        case_error("mem_write needs an address word and 4 or 16 data words");
      else if (argument(1) < 0 || argument(1) > 64'hffffffff)
        case_error("mem_write needs an address word of 32 bits");
      else begin
        payload = 0;
        for (k = 2; k < words; k = k + 1)
          payload[64 * (k - 2) +: 64] = argument(k);
        tb_top.host.mem_write(argument(1), 2 * (words - 2), payload);
      end
    end else if (command == "wait_index") begin
      tb_top.host.reg_write(12'h010, argument(1));
      length = tb_top.cycle + option("limit", 5000);
      data = 0;
      tb_top.host.reg_read(12'h01c, data);
      while (data[15:0] != argument(2) && tb_top.cycle < length)
        tb_top.host.reg_read(12'h01c, data);
      if (data[15:0] != argument(2))
        case_error($sformatf("queue %0d producer index is %0d, never %0d", argument(1), data[15:0], argument(2)));
    end else if (command == "trace_order") begin
      tb_top.host.reg_read(12'h10c, data);
      if (data[17:16] !== 2'b11)
        case_error($sformatf("TRACE_STATUS reads %h, the capture is not done", data));
      else begin
        tb_top.host.reg_read(12'h108, record_data);
        start = (data[10:0] + record_data[10:0] + 1) % 2048;
        for (k = 0; k < 256; k = k + 1)
          trace_record[k] = -1;
        issues = 0;
        misplaced = 0;
        newest = -1;

        // oldest record first; a fetch issue is record bit 0, its queue bits 8:1 and slot bits 24:9
        for (k = 0; k < 2048; k = k + 1) begin
          tb_top.host.reg_write(12'h110, (start + k) % 2048);
          tb_top.host.reg_read(12'h114, record_data);
          q = record_data[8:1];
          if (record_data[0] === 1'b1) begin
            if (trace_record[q] >= 0 && record_data[24:9] <= trace_slot[q]) begin
              misplaced = misplaced + 1;
              if (misplaced <= 5)
                case_error($sformatf("trace record %0d, %0d records after the oldest, issues slot %0d of queue %0d after record %0d issued slot %0d: the window is out of time order",
                                     (start + k) % 2048, k, record_data[24:9], q, trace_record[q], trace_slot[q]));
            end
            trace_slot[q] = record_data[24:9];
            trace_record[q] = (start + k) % 2048;
            issues = issues + 1;
            newest = record_data[24:9];
          end
        end
        $display("case: trace window of 2048 records from record %0d: %0d fetch issues, %0d out of order, the newest of slot %0d",
                 start, issues, misplaced, newest);
        if (issues < option("issues", 1))
          case_error($sformatf("the trace window holds %0d fetch issues, expected at least %0d", issues, option("issues", 1)));
        if (has_option("newest") && newest != option("newest", 0))
          case_error($sformatf("the newest fetch issue in the trace window is of slot %0d, expected %0d", newest,
                               option("newest", 0)));
      end
    end else if (command == "trace_field") begin
      tb_top.host.reg_read(12'h10c, data);
      if (argument(2) < argument(1) || argument(2) > 287 || argument(2) - argument(1) > 31)
        case_error("trace_field takes a first and a last record bit, at most 32 bits apart, below 288");
      else if (data[17:16] !== 2'b11)
        case_error($sformatf("TRACE_STATUS reads %h, the capture is not done", data));
      else begin
        // the field spans at most two TRACE_DATA words
        tb_top.host.reg_write(12'h110, data[10:0]);
        k = argument(1) / 32;
        tb_top.host.reg_read(12'h114 + 4 * k, record_data);
        value = record_data;
        if (k < argument(2) / 32) begin
          tb_top.host.reg_read(12'h118 + 4 * k, record_data);
          value = value | (longint'(record_data) << 32);
        end
        value = (value >> (argument(1) % 32)) & ((longint'(1) << (argument(2) - argument(1) + 1)) - 1);
        $display("case: trigger record %0d bits %0d:%0d hold %h", data[10:0], argument(2), argument(1), value);
        if (value != argument(3))
          case_error($sformatf("trigger record %0d bits %0d:%0d hold %h, expected %h", data[10:0], argument(2),
                               argument(1), value, argument(3)));
      end
    end else if (command == "mem_expect") begin
      if (words < 3)
        case_error("mem_expect needs an address and a word");
      for (k = 2; k < words; k = k + 1) begin
        value = tb_top.sdram.backdoor_read64(argument(1) + 8 * (k - 2));
        if (value !== argument(k))
          case_error($sformatf("host memory at %h holds %h, expected %h", argument(1) + 8 * (k - 2), value, argument(k)));
      end
    end else if (command == "expect_reset_misses") begin
      if (`TB_CORE.rst_n !== 1'b0)
        case_error("expect_reset_misses needs an engine reset that still holds");
      else begin
        length = tb_top.cycle + option("limit", 20000);
        wait (engine_in_reset);
        while (first_ready_cycle < 0 && tb_top.cycle < length)
          @(posedge engine_clock);
        while (((first_read_seen & first_ready_ports) != first_ready_ports || stale_lines_read < option("lines", 1) ||
                stale_entries_read < option("entries", 1)) && tb_top.cycle < length)
          @(posedge engine_clock);
        // the results of the last reads are checked by the monitor as they arrive
        repeat (20) @(posedge engine_clock);
        k = first_ready_ports[0] + first_ready_ports[1] + first_ready_ports[2] + first_ready_ports[3];
        $display("case: reset: ready at cycle %0d, %0d lookups taken then, %0d reads of lines and %0d of entries that hit before the reset",
                 first_ready_cycle, k, stale_lines_read, stale_entries_read);
        if (first_ready_cycle < 0)
          case_error("the lookup ports never became ready after the engine reset");
        if (k < option("lookups", 1))
          case_error($sformatf("%0d lookups taken in the first ready cycle, expected at least %0d", k, option("lookups", 1)));
        for (port = 0; port < 4; port = port + 1)
          if (first_ready_ports[port] && !(first_read_seen[port] && first_read_stale[port]))
            case_error($sformatf("the lookup taken by port %0d in the first ready cycle did not read a line that hit before the reset",
                                 port));
        if (stale_lines_read < option("lines", 1) || stale_entries_read < option("entries", 1))
          case_error($sformatf("too few reads of lines or entries that hit before the reset (%0d and %0d)", stale_lines_read,
                               stale_entries_read));
      end
    end else if (command == "expect_error_counts") begin
      for (k = 0; k < 4; k = k + 1) begin
        text = k == 0 ? "COUNT_DESC_CORRECTED" : k == 1 ? "COUNT_DESC_UNCORRECTABLE" : k == 2 ? "COUNT_XLAT_CORRECTED" :
               "COUNT_XLAT_UNCORRECTABLE";
        value = k == 0 ? tally_desc_corrected : k == 1 ? tally_desc_uncorrectable : k == 2 ? tally_xlat_corrected :
                tally_xlat_uncorrectable;
        if (value > 64'hffffffff)
          value = 64'hffffffff;
        tb_top.host.reg_read(register_address(text), data);
        $display("case: %s reads %0d, the reads seen give %0d, at most %0d in one cycle", text, data, value, peak[k]);
        if (data !== value[31:0])
          case_error($sformatf("%s is %0d, the reads seen give %0d", text, data, value));
        if (peak[k] < option(k == 0 ? "desc_corrected_peak" : k == 1 ? "desc_uncorrectable_peak" :
                             k == 2 ? "xlat_corrected_peak" : "xlat_uncorrectable_peak", 0))
          case_error($sformatf("%s: at most %0d results in one cycle, fewer than the case asks for", text, peak[k]));
      end
      if (tally_unknown != 0)
        case_error($sformatf("%0d reads found an injected error of more than two bits", tally_unknown));
    end else if (command == "reg_write") begin
      tb_top.host.reg_write(argument(1), argument(2));
    end else if (command == "reg_read") begin
      tb_top.host.reg_read(argument(1), data);
      value = option("mask", 32'hffffffff);
      if (has_option("expect") && (data & value) !== (option("expect", 0) & value))
        case_error($sformatf("register %h reads %h, expected %h under mask %h", argument(1), data, option("expect", 0), value));
      if (has_option("save"))
        saved[option("save", 0) & 15] = data;
      if (has_option("same") && data !== saved[option("same", 0) & 15])
        case_error($sformatf("register %h reads %h, earlier %h", argument(1), data, saved[option("same", 0) & 15]));
    end else if (command == "control") begin
      tb_top.host.set_control(argument(1));
    end else if (command == "traffic") begin
      tb_top.host.tr_count = frame == "full" ? option("full", option("count", 100)) : option("count", 100);
      if (frame != "full")
        k = option("full", 0);
      tb_top.host.tr_queue_first = option("queue", 0);
      tb_top.host.tr_queue_count = option("queues", 1);
      tb_top.host.tr_region_base = option("region", 0);
      tb_top.host.tr_region_count = option("regions", 64);
      tb_top.host.tr_block_base = option("block", 0);
      tb_top.host.tr_block_count = option("blocks", 1024);
      tb_top.host.tr_pages = option("pages", 16);
      tb_top.host.tr_large_percent = option("large", 0);
      tb_top.host.tr_refuse_percent = option("refuse", 5);
      tb_top.host.tr_cross_percent = option("cross", 20);
      tb_top.host.tr_key_percent = option("keys", 50);
      tb_top.host.tr_interval = option("interval", 20);
      tb_top.host.tr_limit = option("limit", 64);
      tb_top.host.tr_page_size_percent = option("page_sizes", 10);
      tb_top.host.tr_live = frame == "full" ? option("live_full", option("live", 0)) : option("live", 0);
      if (frame != "full")
        k = option("live_full", 0);
      tb_top.host.tr_stale_percent = option("stale", 100);
      tb_top.host.tr_exclusive = option("exclusive", 0);
      tb_top.host.tr_key_span = option("key_span", 0);
      tb_top.host.tr_key_parity = option("key_parity", -1);
      tb_top.host.tr_own_keys = option("own_keys", 0);
      if (has_option("key_parity") && option("key_parity", 0) != 0 && option("key_parity", 0) != 1)
        case_error("key_parity takes 0 or 1");
      tb_top.host.live_head = 0;
      tb_top.host.live_tail = 0;
      tb_top.host.random_seed = option("seed", tb_top.host.random_seed);
      tb_top.host.traffic_running = 1'b1;
      tb_top.host.traffic_start = 1'b1;
    end else if (command == "traffic_wait") begin
      wait (!tb_top.host.traffic_running);
    end else if (command == "bridge_stalls") begin
      tb_top.bridge.set_stalls(argument(1), option("length", 8));
    end else if (command == "host_gaps") begin
      tb_top.host.down_gap_percent = argument(1);
      tb_top.host.up_gap_percent = argument(2);
    end else if (command == "acks") begin
      if (words < 2 || (word[1] != "on" && word[1] != "off"))
        case_error("acks needs on or off");
      else
        tb_top.host.set_acknowledgements(word[1] == "on");
    end else if (command == "visibility") begin
      if (words >= 2 && word[1] == "off")
        tb_top.host.visibility_check = 1'b0;
      else begin
        tb_top.host.visibility_check = 1'b1;
        tb_top.host.visibility_limit = argument(1);
      end
    end else if (command == "require") begin
      if (words < 3)
        case_error("require needs a metric and a value");
      else if (requires < 32) begin
        require_metric[requires] = word[1];
        require_value[requires] = argument(2);
        if (has_option("per_mille"))
          require_value[requires] = option("per_mille", 0) / 1000.0;
        requires = requires + 1;
      end
    end else if (command == "seed") begin
      tb_top.host.random_seed = argument(1);
    end else if (command == "echo") begin
      text = "";
      for (k = 1; k < words; k = k + 1)
        text = {text, " ", word[k]};
      $display("case:%s", text);
    end else
      case_error($sformatf("unknown command %s", command));
    // a command of the other frame is skipped whole, options included
    if (command != "")
      check_options();
    if (number_bad)
      case_error($sformatf("'%s' is not a number", number_text));
    number_bad = 1'b0;
  endtask

  // bring-up: link, identity, SDRAM and cache ready, fetch enabled
  task automatic bring_up;
    reg [31:0] data;
    integer tries;
    wait (tb_top.bridge_reset_n === 1'b1);
    repeat (20) @(posedge engine_clock);
    tb_top.host.link_restored();
    tb_top.host.wait_synchronized();
    tb_top.host.reg_read(12'h000, data);
    if (data !== 32'h46525752) begin
      case_error($sformatf("ID reads %h, the link never came up", data));
      tb_top.finish_run();
    end
    tb_top.host.reg_read(12'h004, data);
    if (data !== 32'h00010000)
      case_error($sformatf("VERSION reads %h", data));
    tries = 0;
    data = 0;
    while (data[1:0] !== 2'b11 && tries < 400) begin
      repeat (100) @(posedge engine_clock);
      tb_top.host.reg_read(12'h00c, data);
      tries = tries + 1;
    end
    if (data[1:0] !== 2'b11) begin
      case_error($sformatf("STATUS reads %h, cache and SDRAM never ready", data));
      tb_top.finish_run();
    end
    tb_top.host.set_control(32'h1);
  endtask

  // end of case: idle, lookups drained, counters, host tables, totals
  task automatic finish_case;
    reg [31:0] data;
    integer port;
    integer k;
    integer region;
    longint cycles;
    real rate;
    real per_cycle;
    real metric;
    longint lookups;
    longint start;
    reg [63:0] word0;
    reg [63:0] word1;
    reg [63:0] word2;
    reg [63:0] word3;
    string name;

    tb_top.host.wait_idle(400000);
    if (tb_top.host.expectations != 0)
      case_error($sformatf("%0d expected completions never arrived", tb_top.host.expectations));

    // lookups a cycle on each port, from its first accepted lookup to its last
    per_cycle = 0;
    lookups = tb_top.lookups_total[0] + tb_top.lookups_total[1] + tb_top.lookups_total[2] + tb_top.lookups_total[3];
    $display("tb: %0d of %0d lookups missed a cache (%0.2f per mille)", tb_top.lookups_missed, lookups,
             lookups == 0 ? 0.0 : 1000.0 * tb_top.lookups_missed / lookups);
    for (port = 0; port < 4; port = port + 1) begin
      metric = tb_top.port_first[port] < 0 ? 0.0 :
               1.0 * (tb_top.lookups_total[port] - 1) / (tb_top.port_last[port] - tb_top.port_first[port] + 1e-9);
      $display("tb: port %0d: %0d lookups, %0.3f a cycle", port, tb_top.lookups_total[port], metric);
      if (port == 0 || metric < per_cycle)
        per_cycle = metric;
    end
    for (port = 0; port < 4; port = port + 1)
      if (tb_top.host.generator_interval[port] != 0)
        tb_top.host.set_generator(port, 0);
    start = tb_top.cycle;
    while (tb_top.lookups_issued[0] + tb_top.lookups_issued[1] + tb_top.lookups_issued[2] + tb_top.lookups_issued[3] !=
           tb_top.lookups_done[0] + tb_top.lookups_done[1] + tb_top.lookups_done[2] + tb_top.lookups_done[3] &&
           tb_top.cycle - start < 100000)
      @(posedge engine_clock);
    if (tb_top.cycle - start >= 100000)
      case_error("lookups left without a response");

    // counters
    for (k = 0; k < 27; k = k + 1) begin
      case (k)
        0: name = "COUNT_REGISTERED";
        1: name = "COUNT_INVALIDATED";
        2: name = "COUNT_REFUSED";
        3: name = "COUNT_DESC_CORRECTED";
        4: name = "COUNT_DESC_UNCORRECTABLE";
        5: name = "COUNT_XLAT_CORRECTED";
        6: name = "COUNT_XLAT_UNCORRECTABLE";
        7: name = "COUNT_DESC_REFILL";
        8: name = "COUNT_XLAT_REFILL";
        9: name = "COUNT_TRANSLATION_FAULT";
        10: name = "VISIBILITY_MAX";
        11: name = "GEN_COUNT_ISSUED0";
        12: name = "GEN_COUNT_DONE0";
        13: name = "GEN_COUNT_ISSUED1";
        14: name = "GEN_COUNT_DONE1";
        15: name = "GEN_COUNT_ISSUED2";
        16: name = "GEN_COUNT_DONE2";
        17: name = "GEN_COUNT_ISSUED3";
        18: name = "GEN_COUNT_DONE3";
        19: name = "STATUS";
        default: name = "";
      endcase
      if (name != "") begin
        tb_top.host.reg_read(register_address(name), data);
        $fdisplay(tb_top.events, "K %0d %s %h", tb_top.cycle, name, data);
        if (name == "COUNT_REGISTERED" && data != tb_top.host.epoch_registrations)
          case_error($sformatf("COUNT_REGISTERED %0d, host saw %0d", data, tb_top.host.epoch_registrations));
        if (name == "COUNT_INVALIDATED" && data != tb_top.host.epoch_invalidates)
          case_error($sformatf("COUNT_INVALIDATED %0d, host saw %0d", data, tb_top.host.epoch_invalidates));
        if (name == "COUNT_REFUSED" && data != tb_top.host.epoch_refusals)
          case_error($sformatf("COUNT_REFUSED %0d, host saw %0d", data, tb_top.host.epoch_refusals));
        if (name == "VISIBILITY_MAX" && tb_top.host.visibility_known && data != tb_top.host.visibility_register)
          case_error($sformatf("VISIBILITY_MAX %h, the completions since its last clear give %h", data,
                               tb_top.host.visibility_register));
        if (k >= 11 && k <= 18) begin
          port = (k - 11) / 2;
          if (k % 2 == 1 && data != tb_top.lookups_issued[port][31:0])
            case_error($sformatf("%s %0d, the port accepted %0d", name, data, tb_top.lookups_issued[port]));
          if (k % 2 == 0 && data != tb_top.lookups_done[port][31:0])
            case_error($sformatf("%s %0d, the port answered %0d", name, data, tb_top.lookups_done[port]));
        end
      end
    end

    // host tables
    tb_top.host.check_tables();
    for (k = 0; k < 4; k = k + 1) begin
      $fdisplay(tb_top.events, "S %0d %0d read %h", tb_top.cycle, k, tb_top.sdram.read_bytes[k]);
      $fdisplay(tb_top.events, "S %0d %0d write %h", tb_top.cycle, k, tb_top.sdram.write_bytes[k]);
    end
    for (region = 0; region < 65536; region = region + 1) begin
      word0 = tb_top.sdram.backdoor_read64(32 * region);
      word1 = tb_top.sdram.backdoor_read64(32 * region + 8);
      word2 = tb_top.sdram.backdoor_read64(32 * region + 16);
      word3 = tb_top.sdram.backdoor_read64(32 * region + 24);
      if ({word0, word1, word2, word3} != 256'h0)
        $fdisplay(tb_top.events, "T %0d %h %h %h %h %h", tb_top.cycle, region[15:0], word0, word1, word2, word3);
    end
    for (k = 0; k < 1048576; k = k + 1) begin
      word0 = tb_top.sdram.backdoor_read64(32'h1000000 + 8 * k);
      if (word0 != 64'h0)
        $fdisplay(tb_top.events, "U %0d %h %h", tb_top.cycle, k[19:0], word0);
    end

    // totals
    cycles = tb_top.host.last_decision_cycle - tb_top.host.first_fetch_cycle;
    rate = cycles > 0 ? tb_top.host.done_registrations * 50.0e6 / cycles : 0.0;
    $display("tb: %0d registrations, %0d invalidates, %0d refused; %0.0f registrations a second",
             tb_top.host.done_registrations, tb_top.host.done_invalidates, tb_top.host.refusals, rate);
    $display("tb: visibility: largest %0d cycles over %0d registrations of up to 16 pages (%0d excused by disturbances)",
             tb_top.host.visibility_max, tb_top.host.visibility_count, tb_top.host.visibility_excused);
    for (k = 0; k < 4; k = k + 1)
      $display("tb: sdram bank %0d: %0d bytes read, %0d bytes written", k, tb_top.sdram.read_bytes[k],
               tb_top.sdram.write_bytes[k]);
    $display("tb: refills: %0d issued, %0d installed, %0d marked for discard before their data and %0d after",
             tb_top.refill_issued, tb_top.refill_installs, tb_top.refill_marks, tb_top.refill_late_marks);
    $display("tb: descriptor drops of lookup ports held by the commit reservation: %0d port-cycles", tb_top.reserved_drop_waits);
    $display("tb: commit reservations: %0d refused for a probe result that drops a line; %0d commit-cycles held, %0d of them while another lane offered a commit",
             probe_drop_reservations, held_commits, held_commit_offers);
    $display("tb: bridge: %0d words down, %0d up, %0d flushed; host saw %0d duplicates, %0d gaps",
             tb_top.bridge.words_down, tb_top.bridge.words_up, tb_top.bridge.flushed_words, tb_top.host.duplicates,
             tb_top.host.gaps);

    for (k = 0; k < requires; k = k + 1) begin
      if (require_metric[k] == "registrations_per_second")
        metric = rate;
      else if (require_metric[k] == "lookups_per_cycle")
        metric = per_cycle;
      else if (require_metric[k] == "visibility_max")
        metric = -1.0 * tb_top.host.visibility_max;
      else if (require_metric[k] == "registrations")
        metric = tb_top.host.done_registrations;
      else if (require_metric[k] == "completions")
        metric = tb_top.host.completions;
      else if (require_metric[k] == "lookup_latency_max")
        metric = -1.0 * tb_top.lookup_latency_max;
      else if (require_metric[k] == "misses_per_mille")
        metric = lookups == 0 ? 0.0 : 1000.0 * tb_top.lookups_missed / lookups;
      else if (require_metric[k] == "late_discards")
        metric = tb_top.refill_late_marks;
      else if (require_metric[k] == "reserved_drop_waits")
        metric = tb_top.reserved_drop_waits;
      else if (require_metric[k] == "duplicates")
        metric = tb_top.host.duplicates;
      else if (require_metric[k] == "queue_drops")
        metric = tb_top.host.queue_drops;
      else if (require_metric[k] == "probe_drop_reservations")
        metric = probe_drop_reservations;
      else if (require_metric[k] == "held_commit_offers")
        metric = held_commit_offers;
      else begin
        case_error($sformatf("unknown metric %s", require_metric[k]));
        metric = 0;
      end
      if (require_metric[k] == "visibility_max" || require_metric[k] == "lookup_latency_max") begin
        if (-metric > require_value[k])
          case_error($sformatf("%s %0.0f above %0.0f", require_metric[k], -metric, require_value[k]));
      end else if (metric < require_value[k])
        case_error($sformatf("%s %0.3f below %0.3f", require_metric[k], metric, require_value[k]));
    end
  endtask

  // case file
  initial begin : main
    integer file;
    integer status;
    string line;
    if (!$value$plusargs("frame=%s", frame))
      frame = "short";
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "(none)";
      case_error("no +case= given");
      tb_top.finish_run();
    end
    file = $fopen(case_path, "r");
    if (file == 0) begin
      case_error("cannot open the case file");
      tb_top.finish_run();
    end
    bring_up();
    while (!$feof(file)) begin
      line = "";
      status = $fgets(line, file);
      if (status != 0) begin
        line_number = line_number + 1;
        split_line(line);
        if (words > 0)
          run_command();
        else if (options > 0)
          case_error("options without a command");
      end
    end
    $fclose(file);
    finish_case();
    tb_top.finish_run();
  end

endmodule
