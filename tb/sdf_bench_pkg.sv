// ======================================================================
// sdf_bench_pkg.sv  Stimulus classes for the top-level testbench
// ======================================================================

package sdf_bench_pkg;

  import sdf_pkg::*;
  import sdf_model_pkg::*;

  // ----------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------
  // Own generator, so that the stimulus depends on +seed alone and not on
  // how the simulator seeds $urandom.
  class sdf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // One window of one stream, 150 cycles
  // ----------------------------------------------------------------------
  class sdf_plan;
    sdf_beat_t beat [WINDOW_CYCLES];

    function new();
      for (int c = 0; c < WINDOW_CYCLES; c++)
        beat[c] = '0;
    endfunction

    function void put(int cycle, int lane, logic [WORD_BITS-1:0] word);
      if (cycle < 0 || cycle >= WINDOW_CYCLES)
        $fatal(1, "plan cycle %0d out of range", cycle);
      beat[cycle].valid[lane] = 1'b1;
      if (lane == 0)
        beat[cycle].word0 = word;
      else
        beat[cycle].word1 = word;
    endfunction

    function void seed(int cycle, int lane, int u, int v);
      put(cycle, lane, sdf_seed_word(u, v));
    endfunction

    function void add_cell(int cycle, int lane, int layer, int u, int v, int energy, int time_value);
      put(cycle, lane, sdf_word(layer, u, v, energy, time_value));
    endfunction

    function bit busy(int cycle, int lane);
      return beat[cycle].valid[lane];
    endfunction

    function int words();
      int total;
      total = 0;
      for (int c = 0; c < WINDOW_CYCLES; c++)
        total += int'(beat[c].valid[0]) + int'(beat[c].valid[1]);
      return total;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Cycle schedule of one stream port
  // ----------------------------------------------------------------------
  class sdf_schedule;
    sdf_beat_t beat [longint];

    function void put(longint cycle, sdf_beat_t value);
      sdf_beat_t merged;
      // An if, not ?:, since a read of a missing key adds it
      merged = '0;
      if (beat.exists(cycle))
        merged = beat[cycle];
      merged.start |= value.start;
      merged.stop  |= value.stop;
      if (value.valid[0]) begin
        if (merged.valid[0])
          $fatal(1, "lane 0 scheduled twice in cycle %0d", cycle);
        merged.valid[0] = 1'b1;
        merged.word0    = value.word0;
      end
      if (value.valid[1]) begin
        if (merged.valid[1])
          $fatal(1, "lane 1 scheduled twice in cycle %0d", cycle);
        merged.valid[1] = 1'b1;
        merged.word1    = value.word1;
      end
      beat[cycle] = merged;
    endfunction

    function void window(longint start_cycle, sdf_plan plan);
      sdf_beat_t value;
      for (int c = 0; c < WINDOW_CYCLES; c++) begin
        value       = plan.beat[c];
        value.start = (c == 0);
        value.stop  = (c == WINDOW_CYCLES - 1);
        put(start_cycle + c, value);
      end
    endfunction

    function void pulse(longint cycle, bit start, bit stop);
      sdf_beat_t value;
      value       = '0;
      value.start = start;
      value.stop  = stop;
      put(cycle, value);
    endfunction

    function sdf_beat_t take(longint cycle);
      sdf_beat_t value;
      value = '0;
      if (beat.exists(cycle)) begin
        value = beat[cycle];
        beat.delete(cycle);
      end
      return value;
    endfunction

    function longint last_cycle();
      longint cycle;
      if (beat.last(cycle))
        return cycle;
      return -1;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Shower events
  // ----------------------------------------------------------------------
  // Longitudinal shape after the start layer, in percent of the peak
  localparam int SHAPE_LAYERS = 16;
  localparam int SHAPE [SHAPE_LAYERS] = '{35, 70, 100, 95, 85, 72, 60, 50, 41, 33, 27, 22, 18, 14, 11, 9};

  function automatic int sdf_clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Seeds first, then cells whose layers rise with the cycle on both lanes,
  // lane 1 a fixed 0 or 1 layer from lane 0. Cells end at cycle span.
  function automatic sdf_plan sdf_shower(sdf_random random, sdf_config_t cfg, int seeds, int words,
                                         int span = WINDOW_CYCLES);
    sdf_plan plan;
    int      seed_u [SEED_SLOTS];
    int      seed_v [SEED_SLOTS];
    int      start_layer [SEED_SLOTS];
    int      peak [SEED_SLOTS];
    int      base_time [SEED_SLOTS];
    int      weight [SEED_SLOTS];
    int      weight_total;
    int      first_cycle;
    int      slots;
    int      needed;
    int      lane_offset;
    int      layer;
    int      cluster;
    int      pick;
    int      distance;
    int      energy;
    int      time_value;
    int      spread_u;
    int      spread_v;
    int      u;
    int      v;
    int      skew;
    bit      close;

    plan = new();

    // Now and then the window opens with lane 0 idle, so that seed slots
    // and lanes pair the other way round
    skew = random.chance(30) ? 1 : 0;

    // Seed positions, apart from each other by more than any window
    for (int k = 0; k < seeds; k++) begin
      do begin
        seed_u[k] = random.range(60, 960);
        seed_v[k] = random.range(60, 960);
        close     = 0;
        for (int j = 0; j < k; j++)
          if (sdf_abs(seed_u[k] - seed_u[j]) < 60 && sdf_abs(seed_v[k] - seed_v[j]) < 60)
            close = 1;
      end while (close);
      start_layer[k] = random.range(2, 28);
      peak[k]        = random.range(150, 2500);
      base_time[k]   = random.range(10, 190);
      weight[k]      = random.range(1, 10);
      plan.seed((k + skew) / 2, (k + skew) % 2, seed_u[k], seed_v[k]);
    end
    weight_total = 0;
    for (int k = 0; k < seeds; k++)
      weight_total += weight[k];

    // Cell slots after the seeds; an odd word count leaves lane 1 free
    first_cycle = (seeds + skew) / 2;
    span        = sdf_clamp(span, first_cycle + 1, WINDOW_CYCLES);
    slots       = 2 * (span - first_cycle) - ((seeds + skew) % 2);
    needed      = sdf_clamp(words - seeds, 0, slots);
    lane_offset = random.range(0, 1);

    for (int c = first_cycle; c < span; c++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (plan.busy(c, lane))
          continue;
        if (int'(random.next() % slots) >= needed) begin
          slots--;
          continue;
        end
        slots--;
        needed--;

        layer = (c - first_cycle) * LAYERS / (span - first_cycle);
        if (lane == 1)
          layer = sdf_clamp(layer + lane_offset, 0, LAYERS - 1);

        // A few stray cells far from every seed
        if (random.chance(4) || seeds == 0) begin
          plan.add_cell(c, lane, layer, random.range(0, 1023), random.range(0, 1023),
                    random.range(1, 400), random.range(0, 255));
          continue;
        end

        pick    = random.range(0, weight_total - 1);
        cluster = 0;
        while (pick >= weight[cluster]) begin
          pick -= weight[cluster];
          cluster++;
        end

        distance = layer - start_layer[cluster];
        if (distance < 0)
          energy = random.range(1, 60);
        else if (distance < SHAPE_LAYERS)
          energy = peak[cluster] * SHAPE[distance] / 100 * random.range(70, 130) / 100;
        else
          energy = random.range(1, 120);
        energy     = sdf_clamp(energy, 1, 16383);
        time_value = sdf_clamp(base_time[cluster] + 2 * sdf_clamp(distance, 0, 31) + random.range(-6, 6), 0, 255);

        spread_u = int'(cfg.wu[layer / 8]) + 1;
        spread_v = int'(cfg.wv[layer / 8]) + 1;
        u        = sdf_clamp(seed_u[cluster] + random.range(-spread_u, spread_u), 0, 1023);
        v        = sdf_clamp(seed_v[cluster] + random.range(-spread_v, spread_v), 0, 1023);
        plan.add_cell(c, lane, layer, u, v, energy, time_value);
      end
    end
    return plan;
  endfunction

  // ----------------------------------------------------------------------
  // Hand-built cell lists
  // ----------------------------------------------------------------------
  class sdf_cells;
    int layer [$];
    int u [$];
    int v [$];
    int energy [$];
    int time_value [$];

    function void add(int cell_layer, int cell_u, int cell_v, int cell_energy, int cell_time);
      layer.push_back(cell_layer);
      u.push_back(cell_u);
      v.push_back(cell_v);
      energy.push_back(cell_energy);
      time_value.push_back(cell_time);
    endfunction

    function int size();
      return layer.size();
    endfunction

    // Ascending layers, two per cycle from (cycle, lane) on, so both lanes
    // keep the lane rules when every layer in between has cells.
    function void place(sdf_plan plan, int cycle, int lane);
      int order [$];
      int slot;
      int j;
      for (int i = 0; i < layer.size(); i++) begin
        order.push_back(i);
        j = order.size() - 1;
        while (j > 0 && layer[order[j-1]] > layer[i]) begin
          order[j] = order[j-1];
          j--;
        end
        order[j] = i;
      end
      slot = 2 * cycle + lane;
      foreach (order[i]) begin
        plan.add_cell(slot / 2, slot % 2, layer[order[i]], u[order[i]], v[order[i]],
                  energy[order[i]], time_value[order[i]]);
        slot++;
      end
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Scoreboard entry
  // ----------------------------------------------------------------------
  class sdf_expect;
    sdf_window  window;
    sdf_result  result [$];
    bit         optional;
    bit         loose;
  endclass

  // ----------------------------------------------------------------------
  // Hit counts worked out by hand for one window
  // ----------------------------------------------------------------------
  class sdf_hits_case;
    string   name;
    int      stream;
    longint  start_cycle;
    int      slot [$];
    int      hits [$];

    function new(string case_name, int stream_number, longint cycle);
      name        = case_name;
      stream      = stream_number;
      start_cycle = cycle;
    endfunction

    function void add(int cluster_slot, int cluster_hits);
      slot.push_back(cluster_slot);
      hits.push_back(cluster_hits);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Candidate words worked out by hand for one window
  // ----------------------------------------------------------------------
  class sdf_word_case;
    string                 name;
    int                    stream;
    longint                start_cycle;
    logic [CAND_BITS-1:0]  word [4];

    function new(string case_name, int stream_number, longint cycle);
      name        = case_name;
      stream      = stream_number;
      start_cycle = cycle;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // AHB-Lite transfers
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic         sel;
    logic [1:0]   trans;
    logic         write;
    logic [11:0]  addr;
    logic [2:0]   size;
    logic [31:0]  wdata;
    logic [7:0]   other_waits;
  } ahb_request_t;

  typedef struct packed {
    logic [31:0]  rdata;
    logic         error;
    logic [15:0]  waits;
  } ahb_response_t;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  function automatic ahb_request_t ahb_transfer(bit write, logic [11:0] addr, logic [31:0] data,
                                                logic [2:0] size = 3'd2);
    ahb_request_t request;
    request             = '0;
    request.sel         = 1'b1;
    request.trans       = HTRANS_NONSEQ;
    request.write       = write;
    request.addr        = addr;
    request.size        = size;
    request.wdata       = data;
    return request;
  endfunction

endpackage
