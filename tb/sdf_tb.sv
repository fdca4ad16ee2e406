// ======================================================================
// sdf_tb.sv  Self-checking testbench of sdf_top
// ======================================================================

`timescale 1ns/1ps

module sdf_tb;

  import sdf_pkg::*;
  import sdf_model_pkg::*;
  import sdf_bench_pkg::*;

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------
  localparam longint NEVER          = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     LATENCY_LIMIT  = 200;
  localparam real    INTERVAL_LIMIT = 25.0;
  localparam int     TOWER_STAGES   = 2;
  localparam int     EVENT_TIMEOUT  = 260;
  localparam int     READY_CYCLES   = 200;
  localparam int     SETTLE_CYCLES  = 20;
  localparam int     ROTATION       = 25;
  localparam real    HCLK_PERIOD    = 2.5;
  localparam real    HCLK_OFFSET    = 0.37;
  localparam real    DRIVE_DELAY    = 0.2;
  localparam int     ERROR_LIMIT    = 20;

  // Windows that start this close together share the candidate bus, and
  // the later one may wait; the equal-latency check skips them.
  localparam int     CROWD_CYCLES   = 4;

  // A window is certainly dropped when it starts this soon after the
  // trigger reset is released: the buffers take 128 cycles to clear once
  // the reset has passed its synchronizer, and the start needs 3 more
  // cycles to reach the partition.
  localparam int     CLEAR_CYCLES   = 120;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_T_START      = 12'h010;
  localparam logic [11:0] REG_T_CAND       = 12'h014;
  localparam logic [11:0] REG_WINDOW0      = 12'h020;
  localparam logic [11:0] REG_EVENTS       = 12'h040;
  localparam logic [11:0] REG_FRAME_ERRORS = 12'h044;
  localparam logic [11:0] REG_SEED_DROPS   = 12'h048;
  localparam logic [11:0] REG_CELL_DROPS   = 12'h04C;
  localparam logic [11:0] REG_QUEUE_DROPS  = 12'h050;
  localparam logic [31:0] ID_VALUE         = 32'h5DF0_0001;

  localparam int CLASS_DROP     = 0;
  localparam int CLASS_OPTIONAL = 1;
  localparam int CLASS_EXPECT   = 2;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------
  logic                  clk       = 1'b0;
  logic                  hclk      = 1'b0;
  logic                  rst_n     = 1'b0;
  logic                  hresetn   = 1'b0;
  logic [1:0]            cs_valid [STREAMS];
  logic                  cs_start [STREAMS];
  logic                  cs_end   [STREAMS];
  logic [WORD_BITS-1:0]  cs_word0 [STREAMS];
  logic [WORD_BITS-1:0]  cs_word1 [STREAMS];
  logic [TOWER_BITS-1:0] tower_in  = '0;
  wire  [TOWER_BITS-1:0] tower_out;
  wire                   cand_valid;
  wire                   cand_last;
  wire  [CAND_BITS-1:0]  cand_data;
  logic                  hsel      = 1'b0;
  logic [11:0]           haddr     = '0;
  logic [1:0]            htrans    = '0;
  logic                  hwrite    = 1'b0;
  logic [2:0]            hsize     = '0;
  logic [31:0]           hwdata    = '0;
  wire                   hready;
  wire                   hreadyout;
  wire  [31:0]           hrdata;
  wire                   hresp;
  logic                  scan_en   = 1'b0;
  logic                  test_mode = 1'b0;
  logic [7:0]            scan_in   = '0;
  wire  [7:0]            scan_out;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      cs_valid[s] = '0;
      cs_start[s] = 1'b0;
      cs_end[s]   = 1'b0;
      cs_word0[s] = '0;
      cs_word1[s] = '0;
    end
  end

  // hready follows the slave except in another slave's data phase
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_phase ? other_ready : hreadyout;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------
  sdf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cs0_valid  (cs_valid[0]),
    .cs0_start  (cs_start[0]),
    .cs0_end    (cs_end[0]),
    .cs0_word0  (cs_word0[0]),
    .cs0_word1  (cs_word1[0]),
    .cs1_valid  (cs_valid[1]),
    .cs1_start  (cs_start[1]),
    .cs1_end    (cs_end[1]),
    .cs1_word0  (cs_word0[1]),
    .cs1_word1  (cs_word1[1]),
    .cs2_valid  (cs_valid[2]),
    .cs2_start  (cs_start[2]),
    .cs2_end    (cs_end[2]),
    .cs2_word0  (cs_word0[2]),
    .cs2_word1  (cs_word1[2]),
    .cs3_valid  (cs_valid[3]),
    .cs3_start  (cs_start[3]),
    .cs3_end    (cs_end[3]),
    .cs3_word0  (cs_word0[3]),
    .cs3_word1  (cs_word1[3]),
    .cs4_valid  (cs_valid[4]),
    .cs4_start  (cs_start[4]),
    .cs4_end    (cs_end[4]),
    .cs4_word0  (cs_word0[4]),
    .cs4_word1  (cs_word1[4]),
    .cs5_valid  (cs_valid[5]),
    .cs5_start  (cs_start[5]),
    .cs5_end    (cs_end[5]),
    .cs5_word0  (cs_word0[5]),
    .cs5_word1  (cs_word1[5]),
    .tower_in   (tower_in),
    .tower_out  (tower_out),
    .cand_valid (cand_valid),
    .cand_last  (cand_last),
    .cand_data  (cand_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  real clk_period = 1.0;
  real reset_min  = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    reset_min = (4.0 * clk_period > 4.0 * HCLK_PERIOD) ? 4.0 * clk_period : 4.0 * HCLK_PERIOD;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk starts off the clk grid so that the edges never meet
  initial begin
    #(HCLK_OFFSET);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------
  longint              cycle = 0;
  int                  errors = 0;
  string               test_name;
  int                  seed = 1;
  sdf_random           random;
  sdf_random           filler;
  sdf_schedule         schedule [STREAMS];
  sdf_stream_tracker   tracker [STREAMS];
  int                  open_class [STREAMS];
  sdf_config_t         open_config [STREAMS][$];

  // Reset tracking in clk cycles
  int                  reset_low_run  = 0;
  int                  reset_high_run = 0;
  longint              clear_until    = NEVER;
  longint              accept_from    = NEVER;
  bit                  recovering     = 1'b1;
  longint              trigger_release_cycle = 0;

  // Configuration in force
  sdf_config_t         mirror;
  sdf_config_t         config_target;
  sdf_config_t         config_live [$];
  bit                  config_follows_mirror = 1'b1;
  longint              fabric_release_cycle = 0;

  // Counter model
  longint              model_events;
  longint              model_frame_errors;
  longint              model_seed_drops;
  longint              model_cell_drops;
  bit                  queue_drops_possible;
  bit                  counters_valid;
  bit                  clear_pending;

  // Scoreboard
  sdf_expect           expected [$];
  logic [CAND_BITS-1:0] group [$];
  longint              group_cycle = 0;
  int                  tag_count = 0;
  int                  latency_reference = -1;
  int                  latency_max = 0;
  int                  last_cell_max = 0;
  longint              finish_cycles [$];
  int                  events_seen = 0;
  int                  truncated_seen = 0;
  int                  loose_events = 0;
  longint              start_history [$];
  int                  crowded_events = 0;
  int                  valid_words = 0;
  sdf_hits_case        hits_cases [$];
  sdf_word_case        word_cases [$];

  // Tower bus
  logic [TOWER_BITS-1:0] tower_history [8];
  int                  tower_min = 1000;
  int                  tower_max = -1;
  int                  tower_checked = 0;

  // AHB
  bit                  ahb_active = 1'b0;
  bit                  ahb_active_seen = 1'b0;
  int                  fabric_low_run = 0;
  logic [31:0]         junk = 32'hA5C3_0F96;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL [%s] cycle %0d (%0.2f ns): %s", test_name, cycle, $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, ERROR_LIMIT);
      $finish;
    end
  endfunction

  function automatic void review_result(string name, int errors_before);
    if (errors == errors_before)
      $display("REVIEW %s PASS", name);
    else
      $display("REVIEW %s FAIL", name);
  endfunction

  // Watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 150000.0;
    #(limit_ns);
    fail("watchdog expired");
    $display("BENCH FAIL [%s] watchdog", test_name);
    $finish;
  end

  // ----------------------------------------------------------------------
  // Configuration values
  // ----------------------------------------------------------------------
  function automatic sdf_config_t make_config(int t_start, int t_cand, int window);
    sdf_config_t cfg;
    cfg.t_start = t_start[17:0];
    cfg.t_cand  = t_cand[17:0];
    for (int g = 0; g < 4; g++) begin
      cfg.wu[g] = 10'(window + g);
      cfg.wv[g] = 10'(window + 2 * g);
    end
    return cfg;
  endfunction

  function automatic void add_live(sdf_config_t cfg);
    foreach (config_live[i])
      if (config_live[i] == cfg)
        return;
    config_live.push_back(cfg);
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------
  function automatic void trigger_reset_seen();
    expected.delete();
    group.delete();
    tag_count      = 0;
    counters_valid = 1'b0;
    for (int s = 0; s < STREAMS; s++)
      tracker[s].clear();
    config_follows_mirror = 1'b1;
    config_live.delete();
    config_live.push_back(mirror);
    config_target = mirror;
  endfunction

  function automatic void open_window(int s);
    if (cycle < clear_until)
      open_class[s] = CLASS_DROP;
    else if (cycle < accept_from)
      open_class[s] = CLASS_OPTIONAL;
    else
      open_class[s] = CLASS_EXPECT;

    open_config[s].delete();
    if (config_follows_mirror)
      open_config[s].push_back(mirror);
    else
      foreach (config_live[i])
        open_config[s].push_back(config_live[i]);

    start_history.push_back(cycle);
    while (start_history.size() > 64)
      void'(start_history.pop_front());

    if (open_class[s] == CLASS_EXPECT)
      model_events++;
    else
      counters_valid = 1'b0;
  endfunction

  function automatic void close_window(sdf_window window);
    sdf_expect  entry;
    sdf_result  result;
    int         s;

    s = window.stream;
    if (open_class[s] == CLASS_DROP)
      return;

    entry          = new();
    entry.window   = window;
    entry.optional = (open_class[s] == CLASS_OPTIONAL);
    foreach (open_config[s][i]) begin
      result = sdf_evaluate(window, open_config[s][i], 1'b0);
      entry.result.push_back(result);
    end
    result      = entry.result[0];
    entry.loose = !result.drop_free;
    if (entry.loose)
      loose_events++;

    if (!entry.optional) begin
      model_seed_drops += result.seed_drops;
      model_cell_drops += result.cell_drops;
      foreach (entry.result[i])
        if (entry.result[i].cell_drops != result.cell_drops)
          counters_valid = 1'b0;
      if (entry.loose)
        queue_drops_possible = 1'b1;
    end
    expected.push_back(entry);
  endfunction

  function automatic bit exact_match(sdf_result result);
    for (int w = 0; w < 4; w++)
      if (group[w] !== sdf_with_tag(result.cand[w], tag_count))
        return 1'b0;
    return 1'b1;
  endfunction

  // Updates may have been dropped, so only the facts that drops cannot
  // change are checked: framing of the words, seeded slots, the flag, the
  // ranking and energies no larger than the full sums.
  function automatic bit loose_match(sdf_expect entry);
    sdf_result            result;
    logic [CAND_BITS-1:0] word;
    bit                   invalid_seen;
    int                   previous_depth;
    int                   previous_slot;
    int                   slot;
    longint               ceiling;

    result         = entry.result[0];
    invalid_seen   = 1'b0;
    previous_depth = 1000;
    previous_slot  = -1;
    for (int w = 0; w < 4; w++) begin
      word = group[w];
      if (word[62:60] != 3'(entry.window.stream) || word[59:52] != 8'(tag_count))
        return 1'b0;
      if (!word[63]) begin
        invalid_seen = 1'b1;
        if (word[51:0] != '0)
          return 1'b0;
        continue;
      end
      if (invalid_seen || !word[47] || word[7] != 1'b0)
        return 1'b0;
      slot = int'(word[51:48]);
      if (!result.seeded[slot])
        return 1'b0;
      ceiling = (result.energy[slot] > 262143) ? 262143 : result.energy[slot];
      if (longint'(word[25:8]) > ceiling)
        return 1'b0;
      if (int'(word[46:38]) > previous_depth ||
          (int'(word[46:38]) == previous_depth && slot <= previous_slot))
        return 1'b0;
      previous_depth = int'(word[46:38]);
      previous_slot  = slot;
    end
    return 1'b1;
  endfunction

  function automatic bit entry_matches(sdf_expect entry);
    if (group[0][62:60] != 3'(entry.window.stream))
      return 1'b0;
    foreach (entry.result[i])
      if (exact_match(entry.result[i]))
        return 1'b1;
    if (entry.loose && loose_match(entry)) begin
      truncated_seen++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void report_mismatch(sdf_expect entry);
    fail($sformatf("candidate words of stream %0d window at cycle %0d differ from the model (tag %0d)",
                   entry.window.stream, entry.window.start_cycle, tag_count));
    if (errors <= ERROR_LIMIT)
      for (int w = 0; w < 4; w++)
        $display("    word %0d  seen %016h  expected %016h", w, group[w],
                 sdf_with_tag(entry.result[0].cand[w], tag_count));
  endfunction

  // The definition's hit count of each listed slot, against the model's
  // record and the candidate word of that slot
  function automatic void check_hits(sdf_expect entry);
    sdf_hits_case hand;
    int           model_hits;
    int           seen;
    for (int i = 0; i < hits_cases.size(); i++) begin
      hand = hits_cases[i];
      if (hand.stream != entry.window.stream || hand.start_cycle != entry.window.start_cycle)
        continue;
      foreach (hand.slot[j]) begin
        model_hits = int'(entry.result[0].record[hand.slot[j]][47:41]);
        if (model_hits != hand.hits[j])
          fail($sformatf("%s stream %0d slot %0d: model gives %0d hits, the definition %0d",
                         hand.name, hand.stream, hand.slot[j], model_hits, hand.hits[j]));
        seen = -1;
        for (int w = 0; w < 4; w++)
          if (group[w][63] && int'(group[w][51:48]) == hand.slot[j])
            seen = int'(group[w][6:0]);
        if (seen < 0)
          fail($sformatf("%s stream %0d slot %0d: no candidate word", hand.name, hand.stream, hand.slot[j]));
        else if (seen != hand.hits[j])
          fail($sformatf("%s stream %0d slot %0d: candidate word has %0d hits, expected %0d",
                         hand.name, hand.stream, hand.slot[j], seen, hand.hits[j]));
      end
      hits_cases.delete(i);
      return;
    end
  endfunction

  // The four words worked out from the definitions, against the model and
  // the words seen
  function automatic void check_words(sdf_expect entry);
    sdf_word_case         hand;
    logic [CAND_BITS-1:0] expected_word;
    logic [CAND_BITS-1:0] model_word;
    for (int i = 0; i < word_cases.size(); i++) begin
      hand = word_cases[i];
      if (hand.stream != entry.window.stream || hand.start_cycle != entry.window.start_cycle)
        continue;
      for (int w = 0; w < 4; w++) begin
        expected_word = sdf_with_tag(hand.word[w], tag_count);
        model_word    = sdf_with_tag(entry.result[0].cand[w], tag_count);
        if (model_word !== expected_word)
          fail($sformatf("%s stream %0d word %0d: model gives %016h, the definitions %016h",
                         hand.name, hand.stream, w, model_word, expected_word));
        if (group[w] !== expected_word)
          fail($sformatf("%s stream %0d word %0d: seen %016h, expected %016h",
                         hand.name, hand.stream, w, group[w], expected_word));
      end
      word_cases.delete(i);
      return;
    end
  endfunction

  function automatic bit crowded(longint start_cycle);
    int near;
    near = 0;
    foreach (start_history[i])
      if (start_history[i] >= start_cycle - CROWD_CYCLES && start_history[i] <= start_cycle + CROWD_CYCLES)
        near++;
    return near > 1;
  endfunction

  function automatic void complete_event();
    sdf_expect entry;
    bit        matched;
    int        latency;

    matched = 1'b0;
    while (expected.size() > 0) begin
      matched = entry_matches(expected[0]);
      if (matched || !expected[0].optional)
        break;
      void'(expected.pop_front());
    end

    if (expected.size() == 0) begin
      fail($sformatf("candidate words %016h .. with no window waiting for them", group[0]));
    end else begin
      entry = expected.pop_front();
      if (!matched)
        report_mismatch(entry);
      check_hits(entry);
      check_words(entry);
      latency = int'(cycle - entry.window.end_cycle);
      if (crowded(entry.window.start_cycle)) begin
        crowded_events++;
        $display("NOTE [%s] stream %0d window at cycle %0d starts within %0d cycles of another, latency %0d",
                 test_name, entry.window.stream, entry.window.start_cycle, CROWD_CYCLES, latency);
      end else if (latency_reference < 0)
        latency_reference = latency;
      else if (latency != latency_reference)
        fail($sformatf("event latency %0d differs from the %0d of earlier events", latency, latency_reference));
      if (latency > LATENCY_LIMIT)
        fail($sformatf("event latency %0d over %0d", latency, LATENCY_LIMIT));
      if (latency > latency_max)
        latency_max = latency;
      if (entry.window.last_cell_cycle >= 0 && int'(cycle - entry.window.last_cell_cycle) > last_cell_max)
        last_cell_max = int'(cycle - entry.window.last_cell_cycle);
      finish_cycles.push_back(cycle);
      events_seen++;
    end
    tag_count = (tag_count + 1) % 256;
  endfunction

  function automatic void watch_outputs();
    if (cand_valid) begin
      if (group.size() > 0 && group_cycle != cycle - 1)
        fail("candidate words of one event not on consecutive cycles");
      group.push_back(cand_data);
      group_cycle = cycle;
      if (cand_data[63])
        valid_words++;
      if (cand_last) begin
        if (group.size() != 4)
          fail($sformatf("cand_last with word %0d of an event", group.size()));
        else
          complete_event();
        group.delete();
      end else if (group.size() == 4) begin
        fail("fourth candidate word without cand_last");
        group.delete();
      end
    end else if (group.size() > 0) begin
      fail($sformatf("candidate words stop after %0d of 4", group.size()));
      group.delete();
    end

    while (expected.size() > 0 && expected[0].window.end_cycle + EVENT_TIMEOUT < cycle) begin
      if (!expected[0].optional)
        fail($sformatf("no candidate words for stream %0d window at cycle %0d",
                       expected[0].window.stream, expected[0].window.start_cycle));
      void'(expected.pop_front());
    end
  endfunction

  // ----------------------------------------------------------------------
  // Tower bus
  // ----------------------------------------------------------------------
  function automatic void watch_tower();
    int found;
    tower_history[cycle % 8] = tower_in;
    if (reset_low_run >= 3 && tower_out !== '0)
      fail("tower_out not zero in trigger reset");
    if (reset_high_run < 8)
      return;
    found = -1;
    for (int d = 0; d < 6; d++)
      if (found < 0 && tower_out === tower_history[(cycle - d) % 8])
        found = d;
    if (found < 0) begin
      fail("tower_out matches none of the last six tower_in values");
    end else begin
      tower_checked++;
      if (found < tower_min)
        tower_min = found;
      if (found > tower_max)
        tower_max = found;
      if (found != TOWER_STAGES && tower_checked < 4)
        fail($sformatf("tower bus latency %0d cycles", found));
    end
  endfunction

  // ----------------------------------------------------------------------
  // clk edge: reset tracking, framing, outputs, next stimulus
  // ----------------------------------------------------------------------
  always @(posedge clk) begin
    sdf_beat_t  beat;
    sdf_window  closed;
    int         frame_errors_before;

    cycle = cycle + 1;

    if (!rst_n) begin
      if (reset_low_run == 0)
        trigger_reset_seen();
      reset_low_run++;
      reset_high_run = 0;
      clear_until    = NEVER;
      accept_from    = NEVER;
      recovering     = 1'b1;
      for (int s = 0; s < STREAMS; s++)
        tracker[s].clear();
    end else begin
      if (reset_high_run == 0) begin
        clear_until           = cycle + CLEAR_CYCLES;
        trigger_release_cycle = cycle;
      end
      reset_high_run++;
      reset_low_run = 0;
    end
    if (recovering && rst_n && hresetn) begin
      accept_from = cycle + READY_CYCLES;
      recovering  = 1'b0;
    end else if (!hresetn && !recovering && cycle < accept_from) begin
      accept_from = NEVER;
      recovering  = 1'b1;
    end

    // Framing as the ports see it in this cycle
    if (rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        beat.start = cs_start[s];
        beat.stop  = cs_end[s];
        beat.valid = cs_valid[s];
        beat.word0 = cs_word0[s];
        beat.word1 = cs_word1[s];
        frame_errors_before = tracker[s].frame_errors;
        closed = tracker[s].step(cycle, beat);
        if (tracker[s].opened)
          open_window(s);
        if (tracker[s].frame_errors != frame_errors_before) begin
          if (cycle >= accept_from)
            model_frame_errors += tracker[s].frame_errors - frame_errors_before;
          else
            counters_valid = 1'b0;
        end
        if (closed != null)
          close_window(closed);
      end
    end

    // Outputs; the first edge of a reset may still show an old word
    if (reset_low_run == 1) begin
      group.delete();
    end else if (reset_low_run >= 3) begin
      if (cand_valid)
        fail("cand_valid high in trigger reset");
    end else if (reset_low_run == 0) begin
      watch_outputs();
    end
    watch_tower();

    // Next cycle
    for (int s = 0; s < STREAMS; s++) begin
      beat        = schedule[s].take(cycle + 1);
      cs_start[s] <= beat.start;
      cs_end[s]   <= beat.stop;
      cs_valid[s] <= beat.valid;
      cs_word0[s] <= beat.valid[0] ? beat.word0 : {filler.next(), filler.next()} >> 16;
      cs_word1[s] <= beat.valid[1] ? beat.word1 : {filler.next(), filler.next()} >> 16;
    end
    for (int i = 0; i < TOWER_BITS / 32; i++)
      tower_in[i*32 +: 32] <= filler.next();
  end

  // ----------------------------------------------------------------------
  // AHB-Lite master
  // ----------------------------------------------------------------------
  always @(negedge hclk)
    ahb_active_seen <= ahb_active;

  // Outside our own transfers the slave must look idle
  always @(posedge hclk) begin
    if (!hresetn)
      fabric_low_run++;
    else
      fabric_low_run = 0;
    if (!ahb_active_seen && !ahb_active && (hresetn || fabric_low_run >= 3)) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)
        fail($sformatf("idle AHB outputs hreadyout %b hresp %b hrdata %08h", hreadyout, hresp, hrdata));
    end
  end

  // Called a little after an hclk edge, never at it
  task automatic ahb_present(ahb_request_t request);
    hsel   = request.sel;
    htrans = request.trans;
    hwrite = request.write;
    haddr  = request.addr;
    hsize  = request.size;
  endtask

  task automatic ahb_sequence(input ahb_request_t request [$], output ahb_response_t response [$]);
    ahb_request_t   address;
    ahb_request_t   data;
    ahb_response_t  result;
    int             next_index;
    bit             address_valid;
    int             data_kind;
    bit             error_first;
    int             other_left;
    int             guard;
    bit             ready;
    bit             next_other_ready;

    response.delete();
    ahb_active = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    address       = request[0];
    next_index    = 1;
    address_valid = 1'b1;
    ahb_present(address);
    data_kind     = 0;
    data          = '0;
    result        = '0;
    error_first   = 1'b0;
    other_left    = 0;
    guard         = 0;

    forever begin
      @(posedge hclk);
      ready            = (data_kind == 3) ? other_ready : hreadyout;
      next_other_ready = other_ready;

      case (data_kind)
        1: begin
          if (!hreadyout) begin
            result.waits++;
            if (hresp)
              error_first = 1'b1;
            else if (error_first)
              fail("hresp falls inside an ERROR response");
            if ((error_first || data.write) && hrdata !== '0)
              fail($sformatf("hrdata %08h outside a read data phase", hrdata));
          end else begin
            if (hresp && !error_first)
              fail($sformatf("one-cycle ERROR response at %03h", data.addr));
            if (!hresp && error_first)
              fail($sformatf("ERROR response at %03h ends with OKAY", data.addr));
            result.error = hresp;
            result.rdata = hrdata;
            if ((hresp || data.write) && hrdata !== '0)
              fail($sformatf("hrdata %08h outside a read data phase", hrdata));
            response.push_back(result);
          end
        end
        2: begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail("IDLE or BUSY transfer not given a zero-wait OKAY");
          result.error = hresp;
          response.push_back(result);
        end
        3: begin
          if (hresp !== 1'b0)
            fail("hresp high in another slave's data phase");
          if (!other_ready) begin
            other_left--;
            next_other_ready = (other_left <= 0);
          end else begin
            response.push_back(result);
          end
        end
        default: ;
      endcase

      // Inputs change a little after the edge so that the slave samples
      // the old values at it
      #(DRIVE_DELAY);
      other_ready = next_other_ready;
      if (!ready) begin
        guard++;
        if (guard > 400) begin
          fail($sformatf("AHB transfer at %03h never completes", data.addr));
          break;
        end
        continue;
      end

      guard = 0;
      if (address_valid) begin
        data        = address;
        result      = '0;
        error_first = 1'b0;
        if (address.sel && address.trans[1])
          data_kind = 1;
        else if (address.sel)
          data_kind = 2;
        else if (address.trans[1])
          data_kind = 3;
        else begin
          data_kind = 0;
          response.push_back(result);
        end
        other_phase = (data_kind == 3);
        if (data_kind == 3) begin
          other_left  = int'(address.other_waits);
          other_ready = (other_left == 0);
        end else begin
          other_ready = 1'b1;
        end
        junk   = {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
        hwdata = (data_kind == 1 && address.write) ? address.wdata : junk;
      end else begin
        data_kind   = 0;
        other_phase = 1'b0;
        other_ready = 1'b1;
      end

      if (next_index < request.size()) begin
        address    = request[next_index];
        next_index++;
        address_valid = 1'b1;
        ahb_present(address);
      end else begin
        address_valid = 1'b0;
        ahb_present('0);
      end
      if (!address_valid && data_kind == 0)
        break;
    end
    ahb_active = 1'b0;
  endtask

  task automatic ahb_single(input ahb_request_t request, output ahb_response_t response);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    requests.push_back(request);
    ahb_sequence(requests, responses);
    response = (responses.size() > 0) ? responses[0] : '0;
  endtask

  // Register mirror of the writable configuration
  function automatic void mirror_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_T_START: mirror.t_start = data[17:0];
      REG_T_CAND:  mirror.t_cand  = data[17:0];
      default: begin
        if (addr >= REG_WINDOW0 && addr <= REG_WINDOW0 + 12 && addr[1:0] == 2'b00) begin
          mirror.wu[(addr - REG_WINDOW0) / 4] = data[9:0];
          mirror.wv[(addr - REG_WINDOW0) / 4] = data[25:16];
        end
      end
    endcase
    if (config_follows_mirror) begin
      config_live.delete();
      config_live.push_back(mirror);
      config_target = mirror;
    end
  endfunction

  function automatic logic [31:0] mirror_read(logic [11:0] addr);
    case (addr)
      REG_T_START: return {14'b0, mirror.t_start};
      REG_T_CAND:  return {14'b0, mirror.t_cand};
      default:     return {6'b0, mirror.wv[(addr - REG_WINDOW0) / 4], 6'b0, mirror.wu[(addr - REG_WINDOW0) / 4]};
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_response_t response;
    if (addr == REG_CONTROL && data[0] && !config_follows_mirror) begin
      config_target = mirror;
      add_live(mirror);
    end
    ahb_single(ahb_transfer(1'b1, addr, data), response);
    if (response.error)
      fail($sformatf("write of %08h to %03h ends with ERROR", data, addr));
    if (response.waits != 0)
      fail($sformatf("write to %03h took %0d wait states", addr, response.waits));
    if (addr == REG_CONTROL && data[1])
      clear_pending = 1'b1;
    if (addr != REG_CONTROL)
      mirror_write(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output int waits);
    ahb_response_t response;
    ahb_single(ahb_transfer(1'b0, addr, '0), response);
    if (response.error)
      fail($sformatf("read of %03h ends with ERROR", addr));
    data  = response.rdata;
    waits = int'(response.waits);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    int          waits;
    reg_read(addr, data, waits);
    if (data !== value)
      fail($sformatf("register %03h reads %08h, expected %08h", addr, data, value));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] addr, logic [2:0] size = 3'd2);
    ahb_response_t response;
    ahb_single(ahb_transfer(write, addr, 32'hFFFF_FFFF, size), response);
    if (!response.error)
      fail($sformatf("%s of %03h with hsize %0d ends with OKAY", write ? "write" : "read", addr, size));
  endtask

  task automatic read_status(output logic [31:0] status);
    int waits;
    reg_read(REG_STATUS, status, waits);
    if (waits != 0)
      fail($sformatf("STATUS read took %0d wait states", waits));
    if (status[31:3] != '0)
      fail($sformatf("STATUS reads %08h", status));
  endtask

  // ----------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------
  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  // All words sent to the mirror reach the partitions and are live
  task automatic settle_config();
    logic [31:0] status;
    longint      deadline;
    deadline = cycle + 2000;
    do begin
      read_status(status);
      if (cycle > deadline) begin
        fail($sformatf("STATUS stays %08h", status));
        break;
      end
    end while (status[0] || status[1]);
    wait_clk(SETTLE_CYCLES);
    config_live.delete();
    config_live.push_back(config_target);
    config_follows_mirror = 1'b0;
    if (clear_pending) begin
      clear_pending        = 1'b0;
      model_events         = 0;
      model_frame_errors   = 0;
      model_seed_drops     = 0;
      model_cell_drops     = 0;
      queue_drops_possible = 1'b0;
      counters_valid       = 1'b1;
    end
  endtask

  task automatic configure(sdf_config_t cfg);
    reg_write(REG_T_START, {14'b0, cfg.t_start});
    reg_write(REG_T_CAND, {14'b0, cfg.t_cand});
    for (int g = 0; g < 4; g++)
      reg_write(REG_WINDOW0 + 12'(4 * g), {6'b0, cfg.wv[g], 6'b0, cfg.wu[g]});
    reg_write(REG_CONTROL, 32'h1);
    settle_config();
  endtask

  // STATUS.READY must be up 200 cycles after both resets are released, and
  // windows that start once it is seen are accepted
  task automatic expect_ready();
    logic [31:0] status;
    while (accept_from == NEVER)
      wait_clk(1);
    do begin
      read_status(status);
      if (!status[2] && cycle > accept_from + 2) begin
        fail($sformatf("STATUS.READY low %0d cycles after both resets ended", cycle - accept_from + READY_CYCLES));
        break;
      end
    end while (!status[2]);
    @(negedge clk);
    if (status[2] && cycle < accept_from)
      accept_from = cycle;
  endtask

  task automatic counters_restart();
    model_events         = 0;
    model_frame_errors   = 0;
    model_seed_drops     = 0;
    model_cell_drops     = 0;
    queue_drops_possible = 1'b0;
    counters_valid       = 1'b1;
  endtask

  task automatic clear_counters();
    reg_write(REG_CONTROL, 32'h2);
    settle_config();
  endtask

  function automatic logic [31:0] saturate(longint value);
    return (value > 65535) ? 32'd65535 : 32'(value);
  endfunction

  task automatic check_counters(bit queue_drops_expected = 1'b0);
    logic [31:0] data;
    int          waits;
    if (!counters_valid) begin
      fail("counter model lost track; no comparison made");
      return;
    end
    reg_read(REG_EVENTS, data, waits);
    if (waits == 0)
      fail("counter read without wait states");
    if (data !== saturate(model_events))
      fail($sformatf("EVENTS %0d, model %0d", data, model_events));
    reg_read(REG_FRAME_ERRORS, data, waits);
    if (data !== saturate(model_frame_errors))
      fail($sformatf("FRAME_ERRORS %0d, model %0d", data, model_frame_errors));
    reg_read(REG_SEED_DROPS, data, waits);
    if (data !== saturate(model_seed_drops))
      fail($sformatf("SEED_DROPS %0d, model %0d", data, model_seed_drops));
    reg_read(REG_CELL_DROPS, data, waits);
    if (data !== saturate(model_cell_drops))
      fail($sformatf("CELL_DROPS %0d, model %0d", data, model_cell_drops));
    reg_read(REG_QUEUE_DROPS, data, waits);
    if (queue_drops_expected) begin
      if (data == 0)
        fail("QUEUE_DROPS stays 0 after the overflow stress");
    end else if (!queue_drops_possible && data != 0) begin
      fail($sformatf("QUEUE_DROPS %0d where the lane rules hold", data));
    end
    $display("NOTE [%s] counters: events %0d frame %0d seed %0d cell %0d queue %0d", test_name,
             model_events, model_frame_errors, model_seed_drops, model_cell_drops, data);
  endtask

  // Schedules empty, windows closed and every expected event out
  task automatic wait_drain();
    longint deadline;
    bit     busy;
    deadline = cycle + 3000;
    for (int s = 0; s < STREAMS; s++)
      if (schedule[s].last_cycle() + 600 > deadline)
        deadline = schedule[s].last_cycle() + 600;
    do begin
      wait_clk(1);
      busy = (expected.size() > 0) || (group.size() > 0);
      for (int s = 0; s < STREAMS; s++)
        busy |= (schedule[s].beat.size() > 0) || tracker[s].open;
      if (cycle > deadline) begin
        fail("traffic does not drain");
        break;
      end
    end while (busy);
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  function automatic void fabric_reset_seen();
    mirror        = sdf_reset_config();
    config_target = mirror;
    if (config_follows_mirror) begin
      config_live.delete();
      config_live.push_back(mirror);
    end else begin
      add_live(mirror);
    end
  endfunction

  // Asserted a tenth of a period after a falling clk edge
  task automatic pulse_reset(bit trigger, bit fabric, real length_ns);
    @(negedge clk);
    #(clk_period * 0.1);
    if (trigger)
      rst_n = 1'b0;
    if (fabric) begin
      hresetn = 1'b0;
      fabric_reset_seen();
    end
    #(length_ns);
    if (trigger)
      rst_n = 1'b1;
    if (fabric)
      hresetn = 1'b1;

    // The words go out again once the port is up; give STATUS time to show it
    if (fabric)
      repeat (10) @(posedge hclk);
  endtask

  task automatic start_up(sdf_config_t cfg, real reset_ns);
    mirror = sdf_reset_config();
    fabric_reset_seen();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(reset_ns);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    configure(cfg);
    expect_ready();
    counters_restart();
  endtask

  // ----------------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------------
  function automatic sdf_plan workload_plan(sdf_config_t cfg, bit allow_short, int most_seeds = 6);
    int seeds;
    int words;
    seeds = random.range(2, most_seeds);
    if (allow_short && random.chance(12))
      return sdf_shower(random, cfg, seeds, random.range(24, 60), random.range(14, 30));
    words = random.chance(25) ? 300 : random.range(150, 299);
    return sdf_shower(random, cfg, seeds, words);
  endfunction

  // Six streams 25 cycles apart, one window per stream every 150 cycles
  task automatic schedule_rotation(longint first_start, int rounds, sdf_config_t cfg, bit allow_short,
                                   int most_seeds = 6);
    for (int r = 0; r < rounds; r++)
      for (int s = 0; s < STREAMS; s++)
        schedule[s].window(first_start + ROTATION * s + WINDOW_CYCLES * r,
                           workload_plan(cfg, allow_short, most_seeds));
  endtask

  // ----------------------------------------------------------------------
  // Event builders
  // ----------------------------------------------------------------------
  // Seed k sits at a fixed point, far from every other seed
  function automatic int seed_u(int k);
    return (k < 16) ? 40 + 60 * k : 300 + 80 * (k - 16);
  endfunction

  function automatic int seed_v(int k);
    return (k < 16) ? 980 - 55 * k : 100;
  endfunction

  function automatic void put_seeds(sdf_plan plan, int count);
    for (int k = 0; k < count; k++)
      plan.seed(k / 2, k % 2, seed_u(k), seed_v(k));
  endfunction

  // Same cluster and layer revisited every gap+1 cycles on lane 0; lane 1
  // joins the same address at a shift (mode 0), revisits cluster 1 (mode 1)
  // or the next layer of cluster 0 (mode 2).
  function automatic sdf_plan revisit_plan(int gap, int mode);
    sdf_plan plan;
    int      step;
    int      layer;
    plan = new();
    put_seeds(plan, 2);
    for (int c = 1; c < WINDOW_CYCLES; c++) begin
      step  = c - 1;
      layer = 3 + step / 12;
      if (step % (gap + 1) == 0)
        plan.add_cell(c, 0, layer, seed_u(0), seed_v(0), random.range(1, 1200), random.range(0, 255));
      case (mode)
        0: if (step % (gap + 1) == (gap + 1) / 2)
             plan.add_cell(c, 1, layer, seed_u(0), seed_v(0), random.range(1, 1200), random.range(0, 255));
        1: if (step % (gap + 1) == 0)
             plan.add_cell(c, 1, layer, seed_u(1), seed_v(1), random.range(1, 1200), random.range(0, 255));
        default: if (step % 2 == 0)
             plan.add_cell(c, 1, layer + 1, seed_u(0), seed_v(0), random.range(1, 1200), random.range(0, 255));
      endcase
    end
    return plan;
  endfunction

  // Both lanes on layer 10, lane 0 in cluster 0 and lane 1 in cluster 4,
  // which share slice 2
  function automatic sdf_plan slice_pair_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 5);
    for (int c = 3; c < 23; c++) begin
      plan.add_cell(c, 0, 10, seed_u(0), seed_v(0), random.range(200, 900), random.range(20, 220));
      plan.add_cell(c, 1, 10, seed_u(4), seed_v(4), random.range(200, 900), random.range(20, 220));
    end
    for (int c = 23; c < 60; c++) begin
      plan.add_cell(c, 0, 11 + (c - 23) / 8, seed_u(0), seed_v(0), random.range(10, 300), random.range(20, 220));
      plan.add_cell(c, 1, 11 + (c - 23) / 8, seed_u(4), seed_v(4), random.range(10, 300), random.range(20, 220));
    end
    return plan;
  endfunction

  // Both lanes feed one slice with a new address every cycle, twice its
  // service rate, so its queue must overflow. The first 64 cycles keep the
  // lane rules; the addresses then wrap and the layers fall.
  function automatic sdf_plan stress_plan(int slice);
    sdf_plan plan;
    int      cluster [$];
    int      layer [$];
    int      index;
    plan = new();
    put_seeds(plan, 16);
    for (int l = 0; l < LAYERS; l++)
      for (int k = 0; k < CLUSTERS; k++)
        if ((l + k) % SLICES == slice) begin
          cluster.push_back(k);
          layer.push_back(l);
        end
    index = 0;
    for (int c = 8; c < WINDOW_CYCLES; c++)
      for (int lane = 0; lane < 2; lane++) begin
        plan.add_cell(c, lane, layer[index], seed_u(cluster[index]), seed_v(cluster[index]),
                  random.range(100, 600), random.range(0, 255));
        index = (index + 1) % cluster.size();
      end
    return plan;
  endfunction

  // Both lanes cycle through the eight addresses of one slice on layers 9
  // and 10, so the queue fills with distinct addresses and every later
  // update must coalesce into a waiting entry
  function automatic sdf_plan coalesce_plan(int slice);
    sdf_plan plan;
    int      cluster [8];
    int      layer [8];
    int      index;
    plan = new();
    put_seeds(plan, 16);
    index = 0;
    for (int l = 9; l <= 10; l++)
      for (int k = 0; k < CLUSTERS; k++)
        if ((l + k) % SLICES == slice) begin
          cluster[index] = k;
          layer[index]   = l;
          index++;
        end
    index = 0;
    for (int c = 8; c < WINDOW_CYCLES; c++)
      for (int lane = 0; lane < 2; lane++) begin
        plan.add_cell(c, lane, layer[index], seed_u(cluster[index]), seed_v(cluster[index]),
                      random.range(1, 400), random.range(0, 255));
        index = (index + 1 + ((c % 7 == 0) ? 1 : 0)) % 8;
      end
    return plan;
  endfunction

  // Cluster j sends two updates a cycle to slice (first + j) mod 4 for 32
  // cycles, cycling through its eight layers of that slice. Its queue then
  // swings between five and eight entries without a drop, and the last
  // cycle of each turn allocates entry 7. Energies from 1024 to 2047 set
  // bit 10 of every new entry's energy sum. The last turn ends in the end
  // cycle, so its final update is the latest that the scan must still see.
  function automatic sdf_plan queue_fill_plan(int first);
    sdf_plan plan;
    int      slice;
    int      base;
    int      index;
    int      begin_cycle;
    plan = new();
    put_seeds(plan, SLICES);
    for (int j = 0; j < SLICES; j++) begin
      slice       = (first + j) % SLICES;
      base        = (slice - j + SLICES) % SLICES;
      begin_cycle = WINDOW_CYCLES - LAYERS * (SLICES - j);
      index       = 0;
      for (int c = begin_cycle; c < begin_cycle + LAYERS; c++)
        for (int lane = 0; lane < 2; lane++) begin
          plan.add_cell(c, lane, base + SLICES * index, seed_u(j), seed_v(j),
                        random.range(1024, 2047), random.range(0, 255));
          index = (index + 1) % (LAYERS / SLICES);
        end
    end
    return plan;
  endfunction

  // Lane 0 on layer 8 + p and lane 1 on layer 12 + p of cluster 1, in four
  // phases p, outside the lane rules
  function automatic sdf_plan four_apart_plan();
    sdf_plan plan;
    int      phase;
    plan = new();
    put_seeds(plan, 3);
    for (int c = 2; c < WINDOW_CYCLES; c++) begin
      phase = (c - 2) / 37;
      plan.add_cell(c, 0, 8 + phase, seed_u(1), seed_v(1), random.range(50, 700), random.range(0, 255));
      plan.add_cell(c, 1, 12 + phase, seed_u(1), seed_v(1), random.range(50, 700), random.range(0, 255));
    end
    return plan;
  endfunction

  // Revisits at random small distances within the lane rules
  function automatic sdf_plan revisit_rich_plan();
    sdf_plan plan;
    int      layer;
    int      clusters;
    int      offset;
    plan     = new();
    clusters = random.range(2, 4);
    offset   = random.range(0, 1);
    put_seeds(plan, clusters);
    layer = 0;
    for (int c = 2; c < WINDOW_CYCLES; c++) begin
      if (random.chance(20) && layer < LAYERS - 2)
        layer++;
      for (int lane = 0; lane < 2; lane++) begin
        int k;
        if (random.chance(15))
          continue;
        k = random.range(0, clusters - 1);
        plan.add_cell(c, lane, layer + ((lane == 1) ? offset : 0), seed_u(k), seed_v(k),
                  random.range(1, 900), random.range(0, 255));
      end
    end
    return plan;
  endfunction

  // ----------------------------------------------------------------------
  // Windows checked by hand
  // ----------------------------------------------------------------------
  // Seed 0 in cycle 0, then one lane-0 cell a cycle in cycles 1 to 19, one
  // step from the seed in u, on layer first_layer + c / per_layer
  function automatic sdf_plan neighbour_plan(int first_layer, int per_layer);
    sdf_plan plan;
    plan = new();
    plan.seed(0, 0, seed_u(0), seed_v(0));
    for (int c = 1; c < 20; c++)
      plan.add_cell(c, 0, first_layer + c / per_layer, seed_u(0) + 1, seed_v(0), 400, 50);
    return plan;
  endfunction

  function automatic logic [CAND_BITS-1:0] slot_zero_word(int stream, bit found, int depth, int time_value,
                                                          int energy, int hits);
    logic [CAND_BITS-1:0] word;
    word        = '0;
    word[62:60] = stream[2:0];
    if (found) begin
      word[63]    = 1'b1;
      word[46:38] = depth[8:0];
      word[37:26] = time_value[11:0];
      word[25:8]  = energy[17:0];
      word[6:0]   = hits[6:0];
    end
    return word;
  endfunction

  // One window on every stream; word 0 is slot 0 when found, and the other
  // three words are empty
  task automatic hand_windows(string name, sdf_plan plan, bit found, int depth, int time_value, int energy,
                              int hits);
    sdf_word_case hand;
    longint       first;
    first = cycle + 10;
    for (int s = 0; s < STREAMS; s++) begin
      schedule[s].window(first + ROTATION * s, plan);
      hand         = new(name, s, first + ROTATION * s);
      hand.word[0] = slot_zero_word(s, found, depth, time_value, energy, hits);
      for (int w = 1; w < 4; w++)
        hand.word[w] = slot_zero_word(s, 1'b0, 0, 0, 0, 0);
      word_cases.push_back(hand);
    end
    wait_drain();
    foreach (word_cases[i])
      fail($sformatf("%s stream %0d window at cycle %0d never checked", word_cases[i].name,
                     word_cases[i].stream, word_cases[i].start_cycle));
    word_cases.delete();
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------
  task automatic test_workload();
    sdf_config_t cfg;
    longint      first_start;
    real         interval;

    cfg = make_config(1500, 6000, 6);
    start_up(cfg, 30.0);
    first_start = cycle + 10;
    schedule_rotation(first_start, 8, cfg, 1'b1);
    wait_drain();
    check_counters();

    interval = 0.0;
    if (finish_cycles.size() >= 2)
      interval = real'(finish_cycles[finish_cycles.size() - 1] - finish_cycles[0]) /
                 real'(finish_cycles.size() - 1);
    else
      fail("fewer than two events for the interval");
    if (events_seen < 48)
      fail($sformatf("%0d events of 48", events_seen));
    if (interval > INTERVAL_LIMIT)
      fail($sformatf("event interval %.2f cycles over %.0f", interval, INTERVAL_LIMIT));
    $display("FIGURE event_interval %.2f", interval);
    $display("FIGURE event_latency_last_cell %0d", last_cell_max);
  endtask

  task automatic hazards_revisits(longint first_start);
    int index;
    index = 0;
    for (int gap = 0; gap <= 4; gap++)
      for (int mode = 0; mode < 3; mode++) begin
        schedule[index % STREAMS].window(first_start + 40 * index, revisit_plan(gap, mode));
        index++;
      end
  endtask

  task automatic test_hazards();
    sdf_config_t cfg;
    longint      start;
    logic [31:0] data;
    int          waits;
    int          errors_before;

    cfg = make_config(2000, 100, 4);
    start_up(cfg, 30.0);

    // Revisits at distances 0 to 4 on both lanes
    hazards_revisits(cycle + 10);
    wait_drain();

    // Two lanes on one slice
    errors_before = errors;
    schedule[2].window(cycle + 10, slice_pair_plan());
    wait_drain();
    reg_read(REG_QUEUE_DROPS, data, waits);
    if (data != 0)
      fail($sformatf("QUEUE_DROPS %0d after two lanes on one slice", data));
    review_result("s1_two_lanes_clusters_0_4", errors_before);

    // One cluster, lanes four layers apart: two addresses of one slice,
    // which coalesce, so every cell still lands
    errors_before = errors;
    schedule[4].window(cycle + 10, four_apart_plan());
    wait_drain();
    reg_read(REG_QUEUE_DROPS, data, waits);
    if (data != 0)
      fail($sformatf("QUEUE_DROPS %0d with lanes four layers apart", data));
    review_result("r11_lanes_four_layers_apart", errors_before);

    // Eight addresses per slice fill the queue without a drop, in every
    // slice of every partition
    errors_before = errors;
    start = cycle + 10;
    for (int r = 0; r < SLICES; r++)
      for (int s = 0; s < STREAMS; s++)
        schedule[s].window(start + ROTATION * s + WINDOW_CYCLES * r, coalesce_plan((s + r) % SLICES));
    wait_drain();
    reg_read(REG_QUEUE_DROPS, data, waits);
    if (data != 0)
      fail($sformatf("QUEUE_DROPS %0d with eight addresses per slice", data));
    review_result("s1_eight_addresses_coalesce", errors_before);

    // Queues filled to eight entries in every slice, the last up to the
    // end cycle
    errors_before = errors;
    start = cycle + 10;
    for (int s = 0; s < STREAMS; s++)
      schedule[s].window(start + ROTATION * s, queue_fill_plan(s));
    wait_drain();
    reg_read(REG_QUEUE_DROPS, data, waits);
    if (data != 0)
      fail($sformatf("QUEUE_DROPS %0d with queues filled to eight entries", data));
    review_result("s1_full_queue_to_end_cycle", errors_before);

    // Burst of new addresses into one slice on every stream; the next
    // window of each stream must come out clean
    errors_before  = errors;
    truncated_seen = 0;
    start = cycle + 10;
    for (int s = 0; s < STREAMS; s++) begin
      schedule[s].window(start + ROTATION * s, stress_plan(s % SLICES));
      schedule[s].window(start + ROTATION * s + 2 * WINDOW_CYCLES, revisit_plan(1, s % 3));
    end
    wait_drain();
    if (truncated_seen < STREAMS)
      fail($sformatf("address burst shows the truncated flag in %0d of %0d windows", truncated_seen, STREAMS));
    reg_read(REG_QUEUE_DROPS, data, waits);
    if (data == 0)
      fail("QUEUE_DROPS stays 0 after the address burst");
    review_result("s1_distinct_address_burst", errors_before);

    // Revisit-rich traffic at full rate
    start = cycle + 10;
    for (int r = 0; r < 3; r++)
      for (int s = 0; s < STREAMS; s++)
        schedule[s].window(start + ROTATION * s + WINDOW_CYCLES * r, revisit_rich_plan());
    wait_drain();
    check_counters(1'b1);
  endtask

  // ----------------------------------------------------------------------
  // Protocol events
  // ----------------------------------------------------------------------
  // Starts at layers 31, 30 and 29, a saturated cluster from layer 28,
  // and with 15 seeds a lane-1 cell beside the last seed that only that
  // seed holds; 300 words in all
  function automatic sdf_plan largest_plan(int seeds);
    sdf_plan  plan;
    sdf_cells cells;
    int       first;
    plan  = new();
    cells = new();
    put_seeds(plan, seeds);
    if (seeds == 15) begin
      cells.add(0, seed_u(14), seed_v(14), 100, 30);
      cells.add(31, seed_u(14), seed_v(14), 2000, 140);
    end
    for (int k = 0; k < 3; k++) begin
      for (int l = 0; l < 31 - k; l++)
        cells.add(l, seed_u(k), seed_v(k), 9, 50);
      for (int l = 31 - k; l < LAYERS; l++) begin
        cells.add(l, seed_u(k), seed_v(k), random.range(1500, 2500), random.range(60, 200));
        cells.add(l, seed_u(k), seed_v(k), random.range(1500, 2500), random.range(60, 200));
      end
    end
    for (int i = 0; i < 24; i++)
      cells.add(28 + i / 6, seed_u(3), seed_v(3), 16383, random.range(0, 255));
    first = seeds / 2;
    while (cells.size() < 2 * WINDOW_CYCLES - seeds) begin
      int k;
      k = random.range(4, (seeds == 15) ? 13 : seeds - 1);
      cells.add(random.range(0, LAYERS - 1), seed_u(k), seed_v(k), random.range(1, 400), random.range(0, 255));
    end
    cells.place(plan, first, seeds % 2);
    return plan;
  endfunction

  // Seeds after cells: after the first cell of the window on lane 0 or
  // lane 1, beside a lane-0 cell, and in later cycles. Cells at the dropped
  // seeds' points are dropped too.
  function automatic sdf_plan seed_after_cell_plan(int first_lane = 1);
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 2);
    if (first_lane == 1) begin
      plan.add_cell(1, 1, 0, seed_u(1), seed_v(1), 900, 80);
    end else begin
      plan.add_cell(1, 0, 0, seed_u(0), seed_v(0), 900, 80);
      plan.seed(1, 1, seed_u(5), seed_v(5));
    end
    plan.seed(2, 0, seed_u(6), seed_v(6));
    plan.add_cell(2, 1, 0, seed_u(6), seed_v(6), 3000, 20);
    plan.add_cell(3, 1, 0, seed_u(5), seed_v(5), 3000, 20);
    for (int c = 4; c < 40; c++)
      plan.add_cell(c, c % 2, c / 5, seed_u(c % 2), seed_v(c % 2), 900, 80);
    plan.seed(40, 0, seed_u(7), seed_v(7));
    plan.add_cell(41, 0, 9, seed_u(0), seed_v(0), 500, 90);
    plan.seed(41, 1, seed_u(8), seed_v(8));
    for (int c = 42; c < 60; c++) begin
      plan.add_cell(c, 0, 10, seed_u(7), seed_v(7), 2000, 40);
      plan.add_cell(c, 1, 10, seed_u(8), seed_v(8), 2000, 40);
    end
    return plan;
  endfunction

  function automatic sdf_plan many_seeds_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 20);
    for (int c = 10; c < 100; c++) begin
      plan.add_cell(c, 0, (c - 10) / 3, seed_u(c % 16), seed_v(c % 16), random.range(100, 900), 100);
      plan.add_cell(c, 1, (c - 10) / 3, seed_u(16 + c % 4), seed_v(16 + c % 4), 3000, 100);
    end
    return plan;
  endfunction

  function automatic sdf_plan invalid_layer_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 2);
    for (int c = 1; c < 120; c++) begin
      plan.add_cell(c, 0, c / 4, seed_u(c % 2), seed_v(c % 2), random.range(100, 1500), random.range(0, 255));
      if (c <= 31)
        plan.add_cell(c, 1, 31 + c, seed_u(0), seed_v(0), 5000, 10);
      else
        plan.add_cell(c, 1, c / 4, seed_u(1), seed_v(1), random.range(100, 1500), random.range(0, 255));
    end
    return plan;
  endfunction

  // Seed on lane 0 and a cell on lane 1 in cycle 0; cells after it are cut
  // by the end that comes with the start
  function automatic sdf_plan start_end_plan();
    sdf_plan plan;
    plan = new();
    plan.seed(0, 0, seed_u(2), seed_v(2));
    plan.add_cell(0, 1, 12, seed_u(2), seed_v(2), 16383, 77);
    for (int c = 1; c < 30; c++)
      plan.add_cell(c, 0, 13, seed_u(2), seed_v(2), 4000, 200);
    return plan;
  endfunction

  function automatic sdf_plan early_end_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 2);
    for (int c = 1; c < WINDOW_CYCLES; c++) begin
      plan.add_cell(c, 0, c / 5, seed_u(0), seed_v(0), 300, c % 256);
      plan.add_cell(c, 1, c / 5, seed_u(1), seed_v(1), 250, 30);
    end
    return plan;
  endfunction

  // T_START = 0: a start in layer 0, one in layer 3, an empty seeded slot
  function automatic sdf_plan zero_threshold_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 4);
    plan.add_cell(2, 0, 0, seed_u(0), seed_v(0), 1, 7);
    for (int c = 3; c < 40; c++) begin
      plan.add_cell(c, 0, 3 + c / 10, seed_u(1), seed_v(1), 50 + c, 100);
      plan.add_cell(c, 1, 3 + c / 10, seed_u(3), seed_v(3), 60, 30 + c);
    end
    return plan;
  endfunction

  // Energy 16 and time 255 in the four layers from the start: 4095
  function automatic sdf_plan time_saturation_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 3);
    for (int l = 0; l < 4; l++) begin
      plan.add_cell(4 + l, 0, 5 + l, seed_u(0), seed_v(0), 16, 255);
      plan.add_cell(4 + l, 1, 5 + l, seed_u(1), seed_v(1), 16, 254);
    end
    for (int l = 0; l < 4; l++)
      plan.add_cell(10 + l, 0, 20 + l, seed_u(2), seed_v(2), 16383, 255);
    return plan;
  endfunction

  // Clusters 1 and 3 alike and deepest: equal depths go to the lower slot
  function automatic sdf_plan tie_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 6);
    for (int c = 4; c < 120; c++) begin
      plan.add_cell(c, 0, c / 4, seed_u((c % 2 == 0) ? 1 : 3), seed_v((c % 2 == 0) ? 1 : 3), 40 + 4 * (c / 2), 100);
      if (c % 4 == 0)
        plan.add_cell(c, 1, c / 4, seed_u((c / 4) % 2 * 2), seed_v((c / 4) % 2 * 2), 500, 60);
    end
    return plan;
  endfunction

  // Energy 12 at known times: rounding of the energy-time term shows
  function automatic sdf_plan rounding_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 4);
    for (int l = 0; l < 8; l++)
      for (int k = 0; k < 4; k++)
        plan.add_cell(3 + 2 * l + k / 2, k % 2, 8 + l, seed_u(k), seed_v(k), 12, 100 + 37 * k);
    return plan;
  endfunction

  task automatic test_protocol();
    sdf_config_t cfg_a;
    sdf_config_t cfg_b;
    sdf_plan     plan;
    longint      base;
    int          errors_before;

    cfg_a = make_config(300, 500, 10);
    cfg_b = make_config(0, 0, 10);
    start_up(cfg_a, 30.0);
    errors_before = errors;
    base = cycle + 10;

    // Start inside a window
    schedule[0].window(base, sdf_shower(random, cfg_a, 3, 220));
    schedule[0].pulse(base + 60, 1'b1, 1'b0);

    // Start in the end cycle, then the next window right after
    schedule[1].window(base + 25, sdf_shower(random, cfg_a, 4, 200));
    schedule[1].pulse(base + 25 + 149, 1'b1, 1'b0);
    schedule[1].window(base + 25 + 150, largest_plan(16));

    // Early end
    schedule[2].window(base + 50, early_end_plan());
    schedule[2].pulse(base + 50 + 80, 1'b0, 1'b1);

    // End outside a window, then 20 seeds
    schedule[3].pulse(base + 75, 1'b0, 1'b1);
    schedule[3].window(base + 200, many_seeds_plan());

    // Start and end in one cycle
    plan = start_end_plan();
    schedule[4].window(base + 100, plan);
    schedule[4].pulse(base + 100, 1'b0, 1'b1);

    // Seed after a cell, lane-1 seed beside a lane-0 cell
    schedule[5].window(base + 125, seed_after_cell_plan());

    // Invalid layers, then 15 seeds with 285 cells, then a tie in depth
    schedule[0].window(base + 200, invalid_layer_plan());
    schedule[2].window(base + 250, largest_plan(15));
    schedule[4].window(base + 300, tie_plan());
    wait_drain();
    check_counters();
    review_result("r4_odd_seeds_full_window", errors_before);
    review_result("r4_seed_after_cell", errors_before);

    // T_START = 0, rounding, and on every stream the time saturation and
    // seeds after cells
    configure(cfg_b);
    base = cycle + 10;
    schedule[0].window(base, zero_threshold_plan());
    schedule[1].window(base + 25, rounding_plan());
    schedule[2].window(base + 50, sdf_shower(random, cfg_b, 5, 300));
    for (int s = 0; s < STREAMS; s++) begin
      schedule[s].window(base + 160 + ROTATION * s, time_saturation_plan());
      schedule[s].window(base + 320 + ROTATION * s, seed_after_cell_plan(s % 2));
      schedule[s].window(base + 480 + ROTATION * s, seed_after_cell_plan(1 - s % 2));
    end
    wait_drain();
    check_counters();
  endtask

  // ----------------------------------------------------------------------
  // AHB run
  // ----------------------------------------------------------------------
  // A commit followed at once by a second write of WINDOW3. The commit must
  // make the value written before it live, while the words still wait to
  // cross over, and the later value waits in the shadow set. Layers 24 to
  // 30 take 2, 3, 3, 3, 3, 3 and 2 cells of energy 400 and time 50 at
  // |u - uk| = 1, so with T_START 100 the start is layer 24 with F = 2
  // (depth 386) and the time window holds 11 cells (time 800).
  task automatic rewrite_after_commit();
    sdf_config_t   earlier;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];

    earlier       = make_config(700, 2500, 9);
    earlier.wu[3] = 10'd8;
    earlier.wv[3] = 10'd8;
    configure(earlier);

    requests.push_back(ahb_transfer(1'b1, REG_T_START, 32'd100));
    requests.push_back(ahb_transfer(1'b1, REG_T_CAND, 32'd3));
    for (int g = 0; g < 4; g++)
      requests.push_back(ahb_transfer(1'b1, REG_WINDOW0 + 12'(4 * g), 32'h0008_0008));
    requests.push_back(ahb_transfer(1'b1, REG_CONTROL, 32'h1));
    requests.push_back(ahb_transfer(1'b1, REG_WINDOW0 + 12'd12, 32'h0000_0000));
    ahb_sequence(requests, responses);
    if (responses.size() != 8)
      fail($sformatf("%0d responses to 8 transfers", responses.size()));
    foreach (responses[i])
      if (responses[i].error || responses[i].waits != 0)
        fail($sformatf("write %0d of a burst with a commit: error %b, %0d wait states", i,
                       responses[i].error, responses[i].waits));
    for (int i = 0; i < 6; i++)
      mirror_write(requests[i].addr, requests[i].wdata);
    config_target = mirror;
    add_live(mirror);
    mirror_write(REG_WINDOW0 + 12'd12, 32'h0000_0000);
    settle_config();
    hand_windows("rewrite_after_commit", neighbour_plan(24, 3), 1'b1, 386, 800, 7600, 11);

    // The next commit makes WINDOW3 = 0 live, and no cell joins the seed
    reg_write(REG_CONTROL, 32'h1);
    settle_config();
    hand_windows("rewrite_after_commit", neighbour_plan(24, 3), 1'b0, 0, 0, 0, 0);
  endtask

  task automatic test_ahb();
    sdf_config_t   cfg;
    logic [31:0]   data;
    logic [31:0]   status;
    int            waits;
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    ahb_request_t  request;
    logic [11:0]   unmapped [8];
    int            errors_before;
    longint        start;

    cfg    = make_config(700, 2500, 9);
    mirror = sdf_reset_config();
    fabric_reset_seen();

    // Port out of reset with the trigger domain still in reset
    #(30.0);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 32'h0);
    read_status(status);
    if (status[2:1] != 2'b01)
      fail($sformatf("STATUS %08h in trigger reset", status));
    reg_expect(REG_T_START, 32'h0000_0100);
    reg_expect(REG_T_CAND, 32'h0000_0400);
    for (int g = 0; g < 4; g++)
      reg_expect(REG_WINDOW0 + 12'(4 * g), 32'h0008_0008);
    for (int a = 0; a < 5; a++)
      reg_expect_error(1'b0, REG_EVENTS + 12'(4 * a));

    // Trigger domain out of reset: the first counter access after it is
    // served, and counters read zero after wait states
    errors_before = errors;
    @(negedge clk);
    rst_n = 1'b1;
    first_access_after_trigger_reset();
    for (int a = 0; a < 5; a++) begin
      reg_read(REG_EVENTS + 12'(4 * a), data, waits);
      if (data != 0)
        fail($sformatf("counter %03h reads %0d after reset", REG_EVENTS + 12'(4 * a), data));
      if (waits == 0)
        fail($sformatf("counter %03h read without wait states", REG_EVENTS + 12'(4 * a)));
      else
        $display("NOTE [%s] counter read wait states %0d", test_name, waits);
    end
    expect_ready();
    counters_restart();

    // Read and write, unused bits
    reg_write(REG_T_START, 32'hFFFF_FFFF);
    reg_expect(REG_T_START, 32'h0003_FFFF);
    reg_write(REG_T_CAND, 32'hFFFF_FFFF);
    reg_expect(REG_T_CAND, 32'h0003_FFFF);
    for (int g = 0; g < 4; g++) begin
      reg_write(REG_WINDOW0 + 12'(4 * g), 32'hFFFF_FFFF);
      reg_expect(REG_WINDOW0 + 12'(4 * g), 32'h03FF_03FF);
      reg_write(REG_WINDOW0 + 12'(4 * g), 32'h0155_02AA + 32'(g));
      reg_expect(REG_WINDOW0 + 12'(4 * g), 32'h0155_02AA + 32'(g));
    end
    reg_write(REG_T_START, 32'h0002_5A5A);
    reg_expect(REG_T_START, 32'h0002_5A5A);
    reg_write(REG_T_CAND, 32'h0001_A5A5);
    reg_expect(REG_T_CAND, 32'h0001_A5A5);

    // PENDING is up right after six words are written back to back
    requests.delete();
    requests.push_back(ahb_transfer(1'b1, REG_T_CAND, 32'h0001_A5A5));
    for (int g = 0; g < 4; g++)
      requests.push_back(ahb_transfer(1'b1, REG_WINDOW0 + 12'(4 * g), 32'h0155_02AA + 32'(g)));
    requests.push_back(ahb_transfer(1'b1, REG_T_START, 32'h0000_0123));
    requests.push_back(ahb_transfer(1'b0, REG_STATUS, '0));
    ahb_sequence(requests, responses);
    mirror_write(REG_T_START, 32'h0000_0123);
    if (responses.size() != 7)
      fail($sformatf("%0d responses to 7 transfers", responses.size()));
    else if (!responses[6].rdata[0])
      fail("STATUS.PENDING low right after six configuration writes");

    // Read-only and unmapped addresses, hsize other than 2
    reg_expect_error(1'b1, REG_ID);
    reg_expect_error(1'b1, REG_STATUS);
    for (int a = 0; a < 5; a++)
      reg_expect_error(1'b1, REG_EVENTS + 12'(4 * a));
    reg_expect(REG_ID, ID_VALUE);
    unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h054, 12'h100, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_expect_error(1'b0, unmapped[i]);
      reg_expect_error(1'b1, unmapped[i]);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      reg_expect_error(1'b1, REG_T_CAND, 3'(size));
      reg_expect_error(1'b0, REG_T_CAND, 3'(size));
      reg_expect_error(1'b0, REG_EVENTS, 3'(size));
    end
    reg_expect(REG_T_CAND, 32'h0001_A5A5);

    // IDLE and BUSY with hsel high, a transfer to another slave with wait
    // states, and ours waiting behind it with hready low
    requests.delete();
    request       = ahb_transfer(1'b1, REG_T_CAND, 32'h0000_0777);
    request.trans = HTRANS_IDLE;
    requests.push_back(request);
    request.trans = HTRANS_BUSY;
    requests.push_back(request);
    request             = ahb_transfer(1'b1, REG_T_START, 32'h0000_0999);
    request.sel         = 1'b0;
    request.other_waits = 8'd3;
    requests.push_back(request);
    requests.push_back(ahb_transfer(1'b1, REG_T_CAND, 32'h0000_0555));
    request             = ahb_transfer(1'b0, REG_ID, '0);
    request.sel         = 1'b0;
    request.other_waits = 8'd2;
    requests.push_back(request);
    requests.push_back(ahb_transfer(1'b0, REG_T_CAND, '0));
    ahb_sequence(requests, responses);
    if (responses.size() != 6)
      fail($sformatf("%0d responses to 6 transfers", responses.size()));
    else if (responses[5].rdata != 32'h0000_0555 || responses[3].error)
      fail($sformatf("T_CAND reads %08h behind another slave's wait states", responses[5].rdata));
    mirror_write(REG_T_CAND, 32'h0000_0555);
    reg_expect(REG_T_START, 32'h0000_0123);

    // Back-to-back transfers with a counter read and an ERROR inside
    requests.delete();
    requests.push_back(ahb_transfer(1'b1, REG_T_START, 32'h0000_0321));
    requests.push_back(ahb_transfer(1'b0, REG_EVENTS, '0));
    requests.push_back(ahb_transfer(1'b1, REG_ID, 32'h1234_5678));
    requests.push_back(ahb_transfer(1'b0, REG_T_START, '0));
    requests.push_back(ahb_transfer(1'b0, REG_SEED_DROPS, '0));
    requests.push_back(ahb_transfer(1'b0, REG_ID, '0));
    ahb_sequence(requests, responses);
    if (responses.size() != 6)
      fail($sformatf("%0d responses to 6 transfers", responses.size()));
    else begin
      if (responses[0].error || responses[1].error || responses[3].error || responses[4].error ||
          responses[5].error)
        fail("back-to-back transfers end with ERROR");
      if (!responses[2].error)
        fail("write to ID in a burst of transfers ends with OKAY");
      if (responses[1].waits == 0 || responses[4].waits == 0)
        fail("counter reads in a burst of transfers without wait states");
      if (responses[3].rdata != 32'h0000_0321 || responses[5].rdata != ID_VALUE || responses[1].rdata != 0)
        fail("back-to-back reads return wrong data");
    end
    mirror_write(REG_T_START, 32'h0000_0321);
    reg_expect(REG_CONTROL, 32'h0);

    // Fabric reset alone, first access after it
    first_access_after_fabric_reset(reset_min);
    review_result("r3_first_access_after_reset", errors_before);

    // Traffic for the figures and the counters, then CLEAR
    configure(cfg);
    schedule_rotation(cycle + 10, 1, cfg, 1'b0);
    schedule[0].pulse(cycle + 400, 1'b0, 1'b1);
    wait_drain();
    check_counters();
    reg_read(REG_EVENTS, data, waits);
    if (data != 6)
      fail($sformatf("EVENTS %0d after six windows", data));
    clear_counters();
    for (int a = 0; a < 5; a++)
      reg_expect(REG_EVENTS + 12'(4 * a), 32'h0);
    schedule[1].window(cycle + 10, seed_after_cell_plan());
    wait_drain();
    check_counters();

    // CELL_DROPS saturates: 37 rounds of windows without seeds drop 66,600
    // cells, which would wrap to 1,064
    start = cycle + 10;
    for (int r = 0; r < 37; r++)
      for (int s = 0; s < STREAMS; s++)
        schedule[s].window(start + ROTATION * s + WINDOW_CYCLES * r, sdf_shower(random, cfg, 0, 300));
    wait_drain();
    check_counters();
    reg_expect(REG_CELL_DROPS, 32'd65535);

    // A word written again right after the commit
    rewrite_after_commit();
  endtask

  // ----------------------------------------------------------------------
  // Reset runs
  // ----------------------------------------------------------------------
  // Back-to-back STATUS and EVENTS reads from the trigger release on: a
  // counter read right after STATUS shows the domain out of reset is OKAY.
  task automatic first_access_after_trigger_reset();
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    int            released_at;
    released_at = -1;
    for (int i = 0; i < 8; i++) begin
      requests.push_back(ahb_transfer(1'b0, REG_STATUS, '0));
      requests.push_back(ahb_transfer(1'b0, REG_EVENTS, '0));
    end
    ahb_sequence(requests, responses);
    if (responses.size() != 16) begin
      fail("first access after trigger reset: missing responses");
      return;
    end
    for (int i = 0; i < 8; i++) begin
      if (released_at < 0 && !responses[2 * i].rdata[1])
        released_at = i;
      if (released_at >= 0) begin
        if (responses[2 * i].rdata[1])
          fail("STATUS.TRIGGER_RESET rises again");
        if (responses[2 * i + 1].error)
          fail("counter read ends with ERROR after STATUS shows the trigger domain out of reset");
        else if (responses[2 * i + 1].rdata != 0 && i == released_at)
          fail($sformatf("first EVENTS read after trigger reset is %0d", responses[2 * i + 1].rdata));
      end else if (!responses[2 * i + 1].error && i < 7 && responses[2 * i + 2].rdata[1]) begin
        fail("counter read OKAY while STATUS shows the trigger domain in reset");
      end
    end
    if (released_at < 0)
      fail("STATUS.TRIGGER_RESET still high 8 reads after release");
  endtask

  // The port ignores the transfers at the first two hclk edges with hresetn
  // high and accepts one at the third. Transfers follow back to back from
  // the first edge on, so the responses show the first edge that is served.
  task automatic first_access_after_fabric_reset(real length_ns);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    int            first_served;

    @(negedge clk);
    #(clk_period * 0.1);
    hresetn = 1'b0;
    fabric_reset_seen();
    #(length_ns);

    requests.push_back(ahb_transfer(1'b1, REG_T_CAND, 32'h0000_0ABC));
    for (int i = 0; i < 3; i++)
      requests.push_back(ahb_transfer(1'b0, REG_ID, '0));
    requests.push_back(ahb_transfer(1'b0, REG_T_CAND, '0));
    @(posedge hclk);
    #(HCLK_PERIOD - 0.5);
    fork
      ahb_sequence(requests, responses);
      begin
        #(0.5 + HCLK_PERIOD * 0.3);
        hresetn = 1'b1;
      end
    join

    if (responses.size() != 5) begin
      fail("first access after hresetn: missing responses");
    end else begin
      first_served = -1;
      for (int i = 3; i >= 1; i--)
        if (responses[i].rdata == ID_VALUE && !responses[i].error)
          first_served = i + 1;
      if (responses[0].error)
        fail("transfer at the first edge after hresetn is answered with ERROR");
      if (first_served != 3)
        fail($sformatf("first transfer served after hresetn is the one at edge %0d, not 3", first_served));
      if (responses[4].rdata != 32'h0000_0400)
        fail($sformatf("write at the first edge after hresetn is not ignored, T_CAND %08h", responses[4].rdata));
    end
    repeat (10) @(posedge hclk);
  endtask

  task automatic trigger_reset_during_read();
    ahb_response_t response;
    real           length;
    length = reset_min + real'(random.range(0, 30));
    fork
      ahb_single(ahb_transfer(1'b0, REG_CELL_DROPS, '0), response);
      begin
        repeat (3) @(posedge hclk);
        #(HCLK_PERIOD * 0.4);
        rst_n = 1'b0;
      end
    join
    if (!response.error)
      fail($sformatf("counter read waiting at a trigger reset ends with OKAY after %0d wait states", response.waits));
    reg_expect_error(1'b0, REG_EVENTS);
    #(length);
    @(negedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b1;
    first_access_after_trigger_reset();
    expect_ready();
    settle_config();
  endtask

  // A T_START write accepted at the third hclk edge after hresetn, while
  // the reset's words go out. The reset's commit must make the reset values
  // live, and the new T_START waits for a commit of its own. Layers 1 to 19
  // take one cell each of energy 400 and time 50, so with T_START 256 the
  // start is layer 1 with F = 10 (depth 26) and 4 hits (time 800).
  task automatic write_during_resend();
    // Asserted 0.75 ns after an hclk edge, so that the release also falls
    // between edges and the edge count after it is certain
    @(posedge hclk);
    #(HCLK_PERIOD * 0.3);
    hresetn = 1'b0;
    fabric_reset_seen();
    #(reset_min);
    hresetn = 1'b1;

    // Presented after the second edge, sampled at the third
    @(posedge hclk);
    reg_write(REG_T_START, 32'd250000);
    settle_config();
    wait_clk(250 - SETTLE_CYCLES);
    reg_expect(REG_T_START, 32'd250000);
    hand_windows("write_during_resend", neighbour_plan(0, 1), 1'b1, 26, 800, 7600, 4);
  endtask

  task automatic test_resets(bit random_start);
    sdf_config_t cfg;
    longint      first_start;
    int          errors_before;
    int          seen_before;

    cfg = make_config(1200, 4000, 8);
    start_up(cfg, random_start ? reset_min : 30.0);
    first_start = cycle + 10;
    schedule_rotation(first_start, 28, cfg, 1'b1, SEED_SLOTS);

    // Trigger reset alone, with a counter read waiting; names are printed
    // once events from after the reset have come out
    wait_clk(random.range(300, 420));
    errors_before = errors;
    seen_before   = events_seen;
    trigger_reset_during_read();
    wait_clk(EVENT_TIMEOUT + 200);
    if (events_seen - seen_before < 6)
      fail($sformatf("%0d events after the trigger reset", events_seen - seen_before));
    review_result("r1_trigger_reset_mid_traffic", errors_before);
    review_result("r3_reset_in_handshake", errors_before);
    review_result("s2_trigger_reset_alone", errors_before);

    // Fabric reset alone; windows before it keep the old configuration
    wait_clk(random.range(100, 200));
    errors_before = errors;
    seen_before   = events_seen;
    first_access_after_fabric_reset(reset_min + real'(random.range(0, 20)));
    settle_config();
    wait_clk(EVENT_TIMEOUT + 200);
    if (events_seen - seen_before < 12)
      fail($sformatf("%0d events after the fabric reset", events_seen - seen_before));
    review_result("s2_fabric_reset_alone", errors_before);
    review_result("s6_fabric_reset_mid_traffic", errors_before);

    // Minimum lengths, alone and together, at full rate
    errors_before = errors;
    wait_clk(random.range(250, 350));
    pulse_reset(1'b1, 1'b0, reset_min);
    expect_ready();
    settle_config();
    wait_clk(random.range(250, 350));
    pulse_reset(1'b0, 1'b1, reset_min);
    settle_config();
    wait_clk(random.range(100, 200));
    seen_before = events_seen;
    pulse_reset(1'b1, 1'b1, reset_min);
    expect_ready();
    settle_config();
    wait_drain();
    if (events_seen - seen_before < 6)
      fail($sformatf("%0d events after both resets", events_seen - seen_before));
    review_result("s5_minimum_length_pulse", errors_before);

    // Counters from a CLEAR at a quiet point
    configure(cfg);
    clear_counters();
    schedule_rotation(cycle + 10, 2, cfg, 1'b0);
    wait_drain();
    check_counters();

    // A write in the first accepted cycle after hresetn
    write_during_resend();
  endtask

  // ----------------------------------------------------------------------
  // Resets across the configuration handshake
  // ----------------------------------------------------------------------
  function automatic sdf_plan threshold_probe_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 2);
    for (int c = 1; c < 60; c++) begin
      plan.add_cell(c, 0, c / 3, seed_u(0), seed_v(0), 40 + 3 * c, 90 + c);
      plan.add_cell(c, 1, c / 3, seed_u(1), seed_v(1), 25 + 5 * c, 40 + c);
    end
    return plan;
  endfunction

  task automatic test_handshake();
    sdf_config_t cfg;
    int          value;

    cfg = make_config(900, 1500, 8);
    start_up(cfg, 30.0);

    // Fabric reset in each cycle of a word crossing over; the partitions
    // keep running and end with the reset values
    for (int k = 0; k < 12; k++) begin
      value = 400 + 211 * k;
      reg_write(REG_T_START, 32'(value));
      if (k % 2 == 1)
        reg_write(REG_CONTROL, 32'h1);
      wait_clk(2 * k);
      pulse_reset(1'b0, 1'b1, reset_min);
      repeat (3) @(posedge hclk);
      settle_config();
      reg_expect(REG_T_START, 32'h0000_0100);
      schedule[k % STREAMS].window(cycle + 5, threshold_probe_plan());
    end
    wait_drain();

    // The counters live in the clk domain and keep counting through hresetn
    check_counters();


    // Trigger reset in each cycle of a word (and a commit) crossing over
    for (int k = 0; k < 12; k++) begin
      value = 500 + 173 * k;
      reg_write(REG_T_START, 32'(value));
      if (k % 3 == 1)
        reg_write(REG_CONTROL, 32'h1);
      wait_clk(2 * k);
      pulse_reset(1'b1, 1'b0, reset_min);
      expect_ready();
      settle_config();
      reg_expect(REG_T_START, 32'(value));
      schedule[k % STREAMS].window(cycle + 5, threshold_probe_plan());
      wait_drain();
    end

    // Both together
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_T_START, 32'(300 + 90 * k));
      reg_write(REG_CONTROL, 32'h1);
      wait_clk(3 * k);
      pulse_reset(1'b1, 1'b1, reset_min);
      expect_ready();
      settle_config();
      reg_expect(REG_T_START, 32'h0000_0100);
      schedule[k].window(cycle + 5, threshold_probe_plan());
      wait_drain();
    end
  endtask

  // ----------------------------------------------------------------------
  // Review findings
  // ----------------------------------------------------------------------
  // Deep showers in slots 12 to 15, so that the last scan round decides
  // the candidates
  function automatic sdf_plan last_round_plan();
    sdf_plan  plan;
    sdf_cells cells;
    int       start_layer;
    plan  = new();
    cells = new();
    put_seeds(plan, 16);
    for (int k = 12; k < 16; k++) begin
      start_layer = random.range(22, 28);
      for (int l = 0; l < start_layer; l++)
        cells.add(l, seed_u(k), seed_v(k), 20, 40);
      for (int l = start_layer; l < LAYERS; l++)
        cells.add(l, seed_u(k), seed_v(k), random.range(700, 1600), random.range(50, 220));
    end
    for (int k = 0; k < 12; k++)
      for (int l = 0; l < 4; l++)
        cells.add(l, seed_u(k), seed_v(k), 600, 30);
    cells.place(plan, 8, 0);
    return plan;
  endfunction

  // ----------------------------------------------------------------------
  // Hit counts
  // ----------------------------------------------------------------------
  // Written for T_START 1000 and T_CAND 3000. One cluster with 40 cells in
  // each of layers 5 to 7 and the rest in layer 8, its time window, and
  // cells before and after it. Both 128 and 150 must saturate at 127: 128
  // catches a limit one too high and 150 a count that wraps. The cells are
  // placed two per cycle, so most updates are merged pairs.
  function automatic sdf_plan hits_overflow_plan(int window_cells);
    sdf_plan  plan;
    sdf_cells cells;
    plan  = new();
    cells = new();
    put_seeds(plan, 1);
    for (int l = 0; l < 5; l++)
      cells.add(l, seed_u(0), seed_v(0), 50, 60 + l);
    for (int l = 5; l < 9; l++)
      for (int i = 0; i < ((l == 8) ? window_cells - 120 : 40); i++)
        cells.add(l, seed_u(0), seed_v(0), 30, 80 + i);
    for (int l = 9; l < 13; l++)
      cells.add(l, seed_u(0), seed_v(0), 20, 150);
    cells.place(plan, 1, 0);
    return plan;
  endfunction

  // Slot 0 starts in layer 4 with 30, 32, 32 and 33 cells in layers 4 to
  // 7 (127 hits). Slot 1 starts in layer 6 with 31, 32, 32 and 31 cells in
  // layers 6 to 9 (126 hits). Both have cells before and after the window.
  function automatic sdf_plan hits_edge_plan();
    sdf_plan  plan;
    sdf_cells cells;
    int       first_count [4];
    int       second_count [4];
    plan  = new();
    cells = new();
    put_seeds(plan, 2);
    first_count  = '{30, 32, 32, 33};
    second_count = '{31, 32, 32, 31};
    for (int l = 0; l < 4; l++)
      cells.add(l, seed_u(0), seed_v(0), 50, 70);
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < first_count[l]; i++)
        cells.add(4 + l, seed_u(0), seed_v(0), 40, 60 + 2 * i);
    for (int i = 0; i < 2; i++)
      cells.add(8, seed_u(0), seed_v(0), 40, 120);
    for (int l = 0; l < 6; l++)
      cells.add(l, seed_u(1), seed_v(1), 20, 90);
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < second_count[l]; i++)
        cells.add(6 + l, seed_u(1), seed_v(1), 40, 100 + i);
    for (int l = 10; l < 12; l++)
      cells.add(l, seed_u(1), seed_v(1), 40, 130);
    cells.place(plan, 1, 0);
    return plan;
  endfunction

  // Merged pairs among single cells on either lane. Slot 0 starts in
  // layer 2, and layers 2 to 5 take 4 pairs, 3 lane-0 and 3 lane-1 single
  // cells, one of them of zero energy: 14 hits. Slot 1 starts in layer 3 with a lone lane-0 cell beside
  // a slot-0 cell on lane 1 of the same layer: 1 hit. Slot 2 starts in
  // layer 30, so its window is layers 30 and 31 with a pair, a lane-0 and
  // a lane-1 cell: 4 hits. Pairs before and after each window do not count.
  function automatic sdf_plan merged_pair_plan();
    sdf_plan plan;
    plan = new();
    put_seeds(plan, 3);

    // Slot 0 below its start layer
    plan.add_cell(2, 0, 0, seed_u(0), seed_v(0), 100, 40);
    plan.add_cell(2, 1, 0, seed_u(0), seed_v(0), 100, 44);
    plan.add_cell(3, 0, 1, seed_u(0), seed_v(0), 200, 50);

    // Slot 0 window, and slot 1 in layer 3
    plan.add_cell(4, 0, 2, seed_u(0), seed_v(0), 700, 60);
    plan.add_cell(4, 1, 2, seed_u(0), seed_v(0), 50, 62);
    plan.add_cell(5, 0, 2, seed_u(0), seed_v(0), 300, 64);
    plan.add_cell(6, 0, 3, seed_u(1), seed_v(1), 1200, 100);
    plan.add_cell(6, 1, 3, seed_u(0), seed_v(0), 300, 66);
    plan.add_cell(7, 0, 3, seed_u(0), seed_v(0), 300, 68);
    plan.add_cell(7, 1, 3, seed_u(0), seed_v(0), 300, 70);
    plan.add_cell(8, 0, 3, seed_u(0), seed_v(0), 300, 72);
    plan.add_cell(8, 1, 4, seed_u(0), seed_v(0), 300, 74);
    plan.add_cell(9, 0, 4, seed_u(0), seed_v(0), 300, 76);
    plan.add_cell(9, 1, 4, seed_u(0), seed_v(0), 300, 78);
    plan.add_cell(10, 0, 4, seed_u(0), seed_v(0), 300, 80);
    plan.add_cell(11, 1, 5, seed_u(0), seed_v(0), 0, 82);
    plan.add_cell(12, 0, 5, seed_u(0), seed_v(0), 300, 84);
    plan.add_cell(12, 1, 5, seed_u(0), seed_v(0), 300, 86);

    // Pairs after the windows of slots 0 and 1
    plan.add_cell(13, 0, 6, seed_u(0), seed_v(0), 300, 88);
    plan.add_cell(13, 1, 6, seed_u(0), seed_v(0), 300, 90);
    plan.add_cell(14, 0, 7, seed_u(0), seed_v(0), 300, 92);
    plan.add_cell(15, 0, 7, seed_u(1), seed_v(1), 1000, 120);
    plan.add_cell(15, 1, 7, seed_u(1), seed_v(1), 1000, 122);

    // Slot 2 from layer 29
    plan.add_cell(20, 0, 29, seed_u(2), seed_v(2), 500, 200);
    plan.add_cell(20, 1, 29, seed_u(2), seed_v(2), 400, 202);
    plan.add_cell(21, 0, 30, seed_u(2), seed_v(2), 800, 204);
    plan.add_cell(22, 0, 31, seed_u(2), seed_v(2), 900, 206);
    plan.add_cell(22, 1, 31, seed_u(2), seed_v(2), 900, 208);
    plan.add_cell(23, 1, 31, seed_u(2), seed_v(2), 100, 210);
    return plan;
  endfunction

  function automatic void expect_hits(string name, int stream, longint start_cycle, int slot, int hits);
    sdf_hits_case hand;
    foreach (hits_cases[i])
      if (hits_cases[i].stream == stream && hits_cases[i].start_cycle == start_cycle) begin
        hits_cases[i].add(slot, hits);
        return;
      end
    hand = new(name, stream, start_cycle);
    hand.add(slot, hits);
    hits_cases.push_back(hand);
  endfunction

  // Each case on every stream, so that every partition is checked
  task automatic review_hits(longint start);
    longint first;
    for (int s = 0; s < STREAMS; s++) begin
      first = start + ROTATION * s;
      schedule[s].window(first, hits_overflow_plan(150));
      expect_hits("r13_hits_saturation", s, first, 0, 127);
      first += WINDOW_CYCLES;
      schedule[s].window(first, hits_overflow_plan(128));
      expect_hits("r13_hits_saturation", s, first, 0, 127);
      first += WINDOW_CYCLES;
      schedule[s].window(first, hits_edge_plan());
      expect_hits("r13_hits_saturation", s, first, 0, 127);
      expect_hits("r13_hits_saturation", s, first, 1, 126);
      first += WINDOW_CYCLES;
      schedule[s].window(first, merged_pair_plan());
      expect_hits("r13_hits_merged_pair", s, first, 0, 14);
      expect_hits("r13_hits_merged_pair", s, first, 1, 1);
      expect_hits("r13_hits_merged_pair", s, first, 2, 4);
    end
    wait_drain();
    foreach (hits_cases[i])
      fail($sformatf("%s stream %0d window at cycle %0d never checked", hits_cases[i].name,
                     hits_cases[i].stream, hits_cases[i].start_cycle));
    hits_cases.delete();
  endtask

  task automatic test_review();
    sdf_config_t cfg;
    sdf_config_t cfg_raised;
    longint      start;
    int          errors_before;

    cfg        = make_config(1000, 3000, 8);
    cfg_raised = make_config(1400, 12000, 8);
    start_up(cfg, 30.0);

    // R13: cluster hit counts at saturation and on merged lane pairs. They
    // run first, so that a fault in the count shows in these checks before
    // the error limit ends the run.
    errors_before = errors;
    review_hits(cycle + 10);
    review_result("r13_hit_count", errors_before);

    // R5: T_START and T_CAND raised while windows run back to back
    errors_before = errors;
    start = cycle + 10;
    schedule_rotation(start, 3, cfg, 1'b0);
    wait_until(start + 160);
    reg_write(REG_T_START, {14'b0, cfg_raised.t_start});
    reg_write(REG_T_CAND, {14'b0, cfg_raised.t_cand});
    reg_write(REG_CONTROL, 32'h1);
    settle_config();
    wait_drain();
    review_result("r5_config_back_to_back", errors_before);

    // S3: the window two later on the same stream, which reuses the buffer,
    // starts with new thresholds while the last round of the first one runs
    errors_before = errors;
    start = cycle + 10;
    for (int w = 0; w < 4; w++)
      schedule[2].window(start + WINDOW_CYCLES * w, last_round_plan());
    wait_until(start + 5);
    reg_write(REG_T_START, {14'b0, cfg.t_start});
    reg_write(REG_T_CAND, {14'b0, cfg.t_cand});
    reg_write(REG_CONTROL, 32'h1);
    settle_config();
    wait_drain();
    review_result("s3_config_change_same_buffer", errors_before);

    // R6: starts at layers 29 to 31
    errors_before = errors;
    schedule[0].window(cycle + 10, largest_plan(16));
    schedule[3].window(cycle + 35, largest_plan(15));
    wait_drain();
    review_result("r6_late_start_layers", errors_before);

    // R6 with T_START = 0, S4 and R7 with low energies
    configure(make_config(0, 0, 8));
    errors_before = errors;
    schedule[0].window(cycle + 10, zero_threshold_plan());
    wait_drain();
    review_result("r6_zero_start_threshold", errors_before);
    errors_before = errors;
    schedule[1].window(cycle + 10, time_saturation_plan());
    wait_drain();
    review_result("s4_time_saturation", errors_before);
    errors_before = errors;
    schedule[3].window(cycle + 10, rounding_plan());
    wait_drain();
    review_result("r7_low_energy_rounding", errors_before);

    // R2: short events behind long ones keep the latency from the end cycle
    configure(cfg);
    errors_before = errors;
    start = cycle + 10;
    last_cell_max = 0;
    for (int s = 0; s < STREAMS; s++)
      schedule[s].window(start + ROTATION * s,
                         (s % 2 == 0) ? sdf_shower(random, cfg, 4, 300)
                                      : sdf_shower(random, cfg, 3, 30, 12));
    wait_drain();
    if (last_cell_max <= latency_max)
      fail("short events behind long ones give no longer last-cell latency");
    review_result("r2_short_behind_long", errors_before);

    // Six full windows that start in one cycle share the candidate bus
    errors_before = errors;
    start = cycle + 10;
    for (int s = 0; s < STREAMS; s++)
      schedule[s].window(start, sdf_shower(random, cfg, 4, 300));
    wait_drain();
    if (latency_max > 200)
      fail($sformatf("six windows in one cycle: latency %0d over 200", latency_max));
    review_result("latency_six_starts_one_cycle", errors_before);
  endtask

  // ----------------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(longint'(seed));
    filler = new(longint'(seed) + 64'd977);
    for (int s = 0; s < STREAMS; s++) begin
      schedule[s]   = new();
      tracker[s]    = new(s);
      open_class[s] = CLASS_DROP;
    end
    mirror = sdf_reset_config();
    config_target = mirror;
    config_live.push_back(mirror);
    counters_restart();
    clear_pending = 1'b0;

    case (test_name)
      "workload":  test_workload();
      "hazards":   test_hazards();
      "protocol":  test_protocol();
      "ahb":       test_ahb();
      "resets":    test_resets(1'b0);
      "random_start": test_resets(1'b1);
      "handshake": test_handshake();
      "review":    test_review();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    if (tower_checked == 0)
      fail("tower bus never measured");
    else if (tower_min != TOWER_STAGES || tower_max != TOWER_STAGES)
      fail($sformatf("tower bus latency %0d to %0d cycles", tower_min, tower_max));
    if (events_seen == 0)
      fail("no event measured");
    $display("NOTE [%s] events %0d, qualifying words %0d, loose checks %0d, crowded starts %0d, tower samples %0d",
             test_name, events_seen, valid_words, loose_events, crowded_events, tower_checked);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE event_latency %0d", latency_max);
    $display("FIGURE tower_latency %0d", (tower_max != TOWER_STAGES) ? tower_max : tower_min);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
