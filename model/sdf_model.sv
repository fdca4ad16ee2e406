// ======================================================================
// sdf_model.sv  Reference model of records and candidate words
// ======================================================================

package sdf_model_pkg;

  import sdf_pkg::*;

  // ----------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------
  typedef struct packed {
    logic [THRESHOLD_BITS-1:0]       t_start;
    logic [THRESHOLD_BITS-1:0]       t_cand;
    logic [3:0][COORD_BITS-1:0]      wu;
    logic [3:0][COORD_BITS-1:0]      wv;
  } sdf_config_t;

  // One cycle of one stream as the port samples it
  typedef struct packed {
    logic                  start;
    logic                  stop;
    logic [1:0]            valid;
    logic [WORD_BITS-1:0]  word1;
    logic [WORD_BITS-1:0]  word0;
  } sdf_beat_t;

  localparam int ENERGY_MAX   = 262143;
  localparam int TIME_Q_MAX   = 4095;
  localparam int HITS_MAX     = 127;
  localparam int LAST_OFFSET  = WINDOW_CYCLES - 1;

  function automatic sdf_config_t sdf_reset_config();
    sdf_config_t cfg;
    cfg.t_start = 18'h00100;
    cfg.t_cand  = 18'h00400;
    for (int g = 0; g < 4; g++) begin
      cfg.wu[g] = 10'd8;
      cfg.wv[g] = 10'd8;
    end
    return cfg;
  endfunction

  function automatic logic [WORD_BITS-1:0] sdf_word(int layer, int u, int v, int energy, int time_value);
    logic [WORD_BITS-1:0] word;
    word[LAYER_MSB:LAYER_LSB]   = layer[5:0];
    word[U_MSB:U_LSB]           = u[9:0];
    word[V_MSB:V_LSB]           = v[9:0];
    word[ENERGY_MSB:ENERGY_LSB] = energy[13:0];
    word[TIME_MSB:TIME_LSB]     = time_value[7:0];
    return word;
  endfunction

  function automatic logic [WORD_BITS-1:0] sdf_seed_word(int u, int v);
    return sdf_word(63, u, v, 0, 0);
  endfunction

  // ----------------------------------------------------------------------
  // Window as kept by the framing rules
  // ----------------------------------------------------------------------
  class sdf_window;
    int          stream;
    longint      start_cycle;
    longint      end_cycle;
    longint      last_cell_cycle;
    int          early_end;
    sdf_beat_t   beat [WINDOW_CYCLES];

    function new(int stream_number, longint cycle);
      stream          = stream_number;
      start_cycle     = cycle;
      end_cycle       = cycle + LAST_OFFSET;
      last_cell_cycle = -1;
      early_end       = -1;
      for (int c = 0; c < WINDOW_CYCLES; c++)
        beat[c] = '0;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Framing of one stream
  // ----------------------------------------------------------------------
  class sdf_stream_tracker;
    int          stream;
    bit          open;
    bit          dropping;
    int          offset;
    int          frame_errors;
    bit          opened;
    sdf_window   current;

    function new(int stream_number);
      stream       = stream_number;
      frame_errors = 0;
      clear();
    endfunction

    function void clear();
      open     = 0;
      dropping = 0;
      offset   = 0;
      opened   = 0;
      current  = null;
    endfunction

    // Returns the window that closes in this cycle, else null
    function sdf_window step(longint cycle, sdf_beat_t beat);
      sdf_window done;
      done   = null;
      opened = 0;

      if (!open && beat.start) begin
        open     = 1;
        dropping = 0;
        offset   = 0;
        opened   = 1;
        current  = new(stream, cycle);
      end else if (open) begin
        offset++;
        if (beat.start)
          frame_errors++;
      end

      if (open) begin
        if (!dropping) begin
          current.beat[offset].valid = beat.valid;
          current.beat[offset].word0 = beat.word0;
          current.beat[offset].word1 = beat.word1;
          if ((beat.valid[0] && beat.word0[LAYER_MSB:LAYER_LSB] != SEED_LAYER) ||
              (beat.valid[1] && beat.word1[LAYER_MSB:LAYER_LSB] != SEED_LAYER))
            current.last_cell_cycle = cycle;
        end
        if (beat.stop && offset != LAST_OFFSET) begin
          frame_errors++;
          if (!dropping)
            current.early_end = offset;
          dropping = 1;
        end
        if (offset == LAST_OFFSET) begin
          done = current;
          open = 0;
        end
      end else if (beat.stop) begin
        frame_errors++;
      end

      return done;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Result of one window
  // ----------------------------------------------------------------------
  class sdf_result;
    logic [RECORD_BITS-1:0] record [CLUSTERS];
    logic [CAND_BITS-1:0]   cand   [4];
    longint                 energy [CLUSTERS];
    bit                     seeded [CLUSTERS];
    int                     seeds;
    int                     seed_drops;
    int                     cell_drops;
    int                     cells;
    bit                     lane_rules;
    int                     queue_peak;
    bit                     drop_free;
  endclass

  // Profile sums of one window; every kept cell lands exactly once
  class sdf_profile;
    longint esum  [CLUSTERS][LAYERS];
    longint et    [CLUSTERS][LAYERS];
    int     count [CLUSTERS][LAYERS];

    function new();
      for (int k = 0; k < CLUSTERS; k++)
        for (int l = 0; l < LAYERS; l++) begin
          esum[k][l]  = 0;
          et[k][l]    = 0;
          count[k][l] = 0;
        end
    endfunction
  endclass

  function automatic int sdf_abs(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint sdf_term(int energy, int time_value);
    return (longint'(energy) * longint'(time_value) + 16) >>> 5;
  endfunction

  // ----------------------------------------------------------------------
  // Record of one cluster (scan rules)
  // ----------------------------------------------------------------------
  function automatic logic [RECORD_BITS-1:0] sdf_record(sdf_profile profile, int slot, bit seeded,
                                                        bit truncated, sdf_config_t cfg,
                                                        output longint total);
    logic [RECORD_BITS-1:0] record;
    longint cumulative;
    longint below;
    longint e4;
    longint et4;
    longint quotient;
    int     h4;
    int     start_layer;
    int     fraction;
    int     depth;
    int     time_q;
    bit     found;
    bit     qualifying;
    longint energy;

    cumulative  = 0;
    below       = 0;
    start_layer = 0;
    found       = 0;
    for (int l = 0; l < LAYERS; l++) begin
      if (!found && cumulative + profile.esum[slot][l] > longint'(cfg.t_start)) begin
        found       = 1;
        start_layer = l;
        below      = cumulative;
      end
      cumulative += profile.esum[slot][l];
    end
    total = cumulative;

    depth  = 0;
    time_q = 0;
    h4     = 0;
    if (found) begin
      fraction = int'((16 * (longint'(cfg.t_start) - below)) / profile.esum[slot][start_layer]);
      depth    = start_layer * 16 + fraction;
      e4       = 0;
      et4      = 0;
      for (int l = start_layer; l <= start_layer + 3 && l < LAYERS; l++) begin
        e4  += profile.esum[slot][l];
        et4 += profile.et[slot][l];
        h4  += profile.count[slot][l];
      end
      quotient = (512 * et4) / e4;
      time_q   = (quotient > TIME_Q_MAX) ? TIME_Q_MAX : int'(quotient);
    end

    energy     = (cumulative > ENERGY_MAX) ? ENERGY_MAX : cumulative;
    qualifying = found && (cumulative >= longint'(cfg.t_cand));

    if (!seeded)
      h4 = 0;
    else if (h4 > HITS_MAX)
      h4 = HITS_MAX;

    record          = '0;
    record[47:41]   = h4[6:0];
    record[40]      = truncated;
    record[39:31]   = depth[8:0];
    record[30:19]   = time_q[11:0];
    record[18]      = qualifying;
    record[17:0]    = energy[17:0];
    return record;
  endfunction

  // ----------------------------------------------------------------------
  // Candidate ranking and packing
  // ----------------------------------------------------------------------
  // Records carry no slot, so the caller gives it
  function automatic logic [CAND_BITS-1:0] sdf_cand_word(logic [RECORD_BITS-1:0] record, int slot,
                                                         int stream, int tag);
    logic [CAND_BITS-1:0] word;
    word         = '0;
    word[62:60]  = stream[2:0];
    word[59:52]  = tag[7:0];
    if (record[18]) begin
      word[63]    = 1'b1;
      word[51:48] = slot[3:0];
      word[47]    = record[40];
      word[46:38] = record[39:31];
      word[37:26] = record[30:19];
      word[25:8]  = record[17:0];
      word[6:0]   = record[47:41];
    end
    return word;
  endfunction

  // Deepest first, ties to the lower slot
  function automatic void sdf_rank(logic [RECORD_BITS-1:0] record [CLUSTERS], int stream,
                                   output logic [CAND_BITS-1:0] cand [4]);
    int order [CLUSTERS];
    int count;
    int moving;
    int j;

    count = 0;
    for (int k = 0; k < CLUSTERS; k++) begin
      if (record[k][18]) begin
        moving = k;
        j      = count;
        while (j > 0 && record[order[j-1]][39:31] < record[moving][39:31]) begin
          order[j] = order[j-1];
          j--;
        end
        order[j] = moving;
        count++;
      end
    end

    for (int w = 0; w < 4; w++) begin
      if (w < count)
        cand[w] = sdf_cand_word(record[order[w]], order[w], stream, 0);
      else
        cand[w] = sdf_cand_word('0, 0, stream, 0);
    end
  endfunction

  function automatic logic [CAND_BITS-1:0] sdf_with_tag(logic [CAND_BITS-1:0] word, int tag);
    logic [CAND_BITS-1:0] marked;
    marked        = word;
    marked[59:52] = tag[7:0];
    return marked;
  endfunction

  // ----------------------------------------------------------------------
  // Whole window: seeds, association, accumulation, records, candidates
  // ----------------------------------------------------------------------
  function automatic sdf_result sdf_evaluate(sdf_window window, sdf_config_t cfg, bit truncated);
    sdf_result   result;
    sdf_profile  profile;
    int          seed_u [SEED_SLOTS];
    int          seed_v [SEED_SLOTS];
    bit          cell_seen;
    int          last_layer [2];
    int          layer_now  [2];
    bit          address_used [SLICES][CLUSTERS * LAYERS];
    int          addresses [SLICES];
    int          waiting [SLICES][$];
    int          arrival_slice [2];
    int          arrival_address [2];
    bit          merged;
    logic [WORD_BITS-1:0] word;
    int          layer;
    int          u;
    int          v;
    int          energy;
    int          time_value;
    int          group;
    int          cluster;
    int          slice;
    longint      total;

    result  = new();
    profile = new();
    result.seeds      = 0;
    result.seed_drops = 0;
    result.cell_drops = 0;
    result.cells      = 0;
    result.lane_rules = 1;
    result.queue_peak = 0;
    cell_seen         = 0;
    last_layer[0]     = 0;
    last_layer[1]     = 0;
    for (int s = 0; s < SLICES; s++) begin
      addresses[s] = 0;
      for (int a = 0; a < CLUSTERS * LAYERS; a++)
        address_used[s][a] = 0;
    end

    for (int c = 0; c < WINDOW_CYCLES; c++) begin
      layer_now[0]       = -1;
      layer_now[1]       = -1;
      arrival_slice[0]   = -1;
      arrival_slice[1]   = -1;
      for (int lane = 0; lane < 2; lane++) begin
        if (!window.beat[c].valid[lane])
          continue;
        word  = (lane == 0) ? window.beat[c].word0 : window.beat[c].word1;
        layer = int'(word[LAYER_MSB:LAYER_LSB]);

        // Seed loader
        if (layer == int'(SEED_LAYER)) begin
          if (cell_seen || result.seeds >= SEED_SLOTS) begin
            result.seed_drops++;
          end else begin
            seed_u[result.seeds] = int'(word[U_MSB:U_LSB]);
            seed_v[result.seeds] = int'(word[V_MSB:V_LSB]);
            result.seeds++;
          end
          continue;
        end

        cell_seen = 1;
        if (layer >= LAYERS) begin
          result.cell_drops++;
          continue;
        end

        // Lane order rules
        if (layer < last_layer[lane])
          result.lane_rules = 0;
        last_layer[lane] = layer;
        layer_now[lane]  = layer;

        // Association
        u          = int'(word[U_MSB:U_LSB]);
        v          = int'(word[V_MSB:V_LSB]);
        energy     = int'(word[ENERGY_MSB:ENERGY_LSB]);
        time_value = int'(word[TIME_MSB:TIME_LSB]);
        group      = layer / 8;
        cluster    = -1;
        for (int k = 0; k < result.seeds; k++) begin
          if (cluster < 0 &&
              sdf_abs(u - seed_u[k]) <= int'(cfg.wu[group]) &&
              sdf_abs(v - seed_v[k]) <= int'(cfg.wv[group]))
            cluster = k;
        end
        if (cluster < 0) begin
          result.cell_drops++;
          continue;
        end

        // Accumulation
        profile.esum[cluster][layer]  += energy;
        profile.et[cluster][layer]    += sdf_term(energy, time_value);
        profile.count[cluster][layer] += 1;
        result.cells++;
        slice = (layer + cluster) % SLICES;
        arrival_slice[lane]   = slice;
        arrival_address[lane] = cluster * LAYERS + layer;
        if (!address_used[slice][cluster * LAYERS + layer]) begin
          address_used[slice][cluster * LAYERS + layer] = 1;
          addresses[slice]++;
        end
      end
      if (layer_now[0] >= 0 && layer_now[1] >= 0 && sdf_abs(layer_now[0] - layer_now[1]) > 1)
        result.lane_rules = 0;

      // Ideal slice queues: one service per cycle, waiting entries merge
      if (arrival_slice[0] >= 0 && arrival_slice[1] >= 0 && arrival_address[0] == arrival_address[1])
        arrival_slice[1] = -1;
      for (int lane = 0; lane < 2; lane++) begin
        if (arrival_slice[lane] < 0)
          continue;
        slice  = arrival_slice[lane];
        merged = 0;
        for (int i = 0; i < waiting[slice].size(); i++)
          if (waiting[slice][i] == arrival_address[lane])
            merged = 1;
        if (!merged)
          waiting[slice].push_back(arrival_address[lane]);
        if (waiting[slice].size() > result.queue_peak)
          result.queue_peak = waiting[slice].size();
      end
      for (int s = 0; s < SLICES; s++)
        if (waiting[s].size() > 0)
          void'(waiting[s].pop_front());
    end

    // A slice queue never holds two entries of one address, so at most
    // eight addresses per slice cannot fill it whatever the lanes do. The
    // lane rules alone do not keep many clusters off one slice, so they
    // count as drop-free only while the ideal queues stay two short of full.
    result.drop_free = result.lane_rules && (result.queue_peak <= QUEUE_DEPTH - 2);
    if (addresses[0] <= QUEUE_DEPTH && addresses[1] <= QUEUE_DEPTH &&
        addresses[2] <= QUEUE_DEPTH && addresses[3] <= QUEUE_DEPTH)
      result.drop_free = 1;

    // Records and candidates
    for (int k = 0; k < CLUSTERS; k++) begin
      result.seeded[k] = (k < result.seeds);
      result.record[k] = sdf_record(profile, k, result.seeded[k], truncated, cfg, total);
      result.energy[k] = total;
    end
    sdf_rank(result.record, window.stream, result.cand);
    return result;
  endfunction

endpackage
