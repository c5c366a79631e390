// ==========================================================================
// reach_model_pkg.sv   Reference model and result scoreboard
// ==========================================================================

package reach_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES          = 8;
  localparam int ROWS           = 256;
  localparam int LINKS          = 128;
  localparam int DESTS          = TILES * ROWS;
  localparam int REFLECT_CYCLES = 200;

  localparam logic [31:0] ID_VALUE      = 32'h5245_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_08FE;
  localparam logic [31:0] CONTROL_MASK  = 32'h0001_1FFF;

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0]  control;
    logic [127:0] link_up;
  } config_t;

  typedef struct {
    config_t settings;
    real     earliest_ns;
    real     deadline_ns;
  } version_t;

  typedef struct {
    int     link;
    int     count;
    longint cycle;
    longint order;
  } update_t;

  function automatic logic [31:0] store_control(logic [31:0] written);
    logic [31:0] value;
    value = written & CONTROL_MASK;
    if (value[12:8] < 2)
      value[12:8] = 2;
    if (value[12:8] > 16)
      value[12:8] = 16;
    return value;
  endfunction

  function automatic config_t default_config();
    config_t settings;
    settings.control = CONTROL_RESET;
    settings.link_up = '1;
    return settings;
  endfunction

  function automatic int stage_limit(config_t settings);
    return int'(settings.control[3:0]);
  endfunction

  function automatic int age_shift(config_t settings);
    return int'(settings.control[7:4]);
  endfunction

  function automatic int sweep_share(config_t settings);
    return int'(settings.control[12:8]);
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  class scoreboard;

    int        period;
    int        errors;
    int        error_limit;

    // Rows that hold an injected SRAM fault, whose results are not judged
    int        blind_row;
    bit        blind_tile [TILES];

    // Rows that may hold an update which the block was free to keep or
    // drop, until the given cycle. Such an update has count 15 on an
    // initialised row and changes no result, but it can still give the row
    // an update pass.
    longint    loose_until [DESTS];

    // Table state after the last judged pass
    byte       count [DESTS][LINKS];
    byte       age   [DESTS][LINKS];
    update_t   pending [DESTS][$];

    // Row selection
    int        sweep_row    [TILES];
    int        sweep_number [TILES];
    int        update_run   [TILES];
    longint    last_result  [TILES];
    int        last_row     [TILES];

    // With order_check set, every update pass must take the row of the
    // oldest queued update (section 3.3). Only traffic in which every update
    // changes its row's result may run with it, so that the merged prefix,
    // and with it the queue, is known exactly.
    bit        order_check;
    longint    accepted_order;
    longint    order_checks;
    longint    sweep_start  [TILES][$];

    // Configuration versions, oldest first
    version_t  versions [$];
    int        floor_version [TILES];

    // Statistics
    longint    results;
    longint    sweep_passes;
    longint    update_passes;
    longint    merged;
    longint    sweep_merges;
    longint    empty_results;
    int        deepest_pending;
    int        longest_update_run;
    int        config_switches;

    // Scratch row for one candidate pass
    byte       next_count [LINKS];
    byte       next_age   [LINKS];
    bit        touched    [LINKS];
    int        candidate_min;
    logic [127:0] candidate_mask;

    function new();
      period = 2;
      errors = 0;
      blind_row = -1;
      foreach (blind_tile[tile])
        blind_tile[tile] = 0;
      foreach (loose_until[dest])
        loose_until[dest] = -1;
      order_check = 0;
      accepted_order = 0;
      order_checks = 0;
      error_limit = 20;
      versions.delete();
      versions.push_back('{default_config(), 0.0, 0.0});
      foreach (floor_version[tile])
        floor_version[tile] = 0;
      clear_statistics();
      init_table();
    endfunction

    function void report(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR  %s", message);
    endfunction

    function void clear_statistics();
      results = 0;
      sweep_passes = 0;
      update_passes = 0;
      merged = 0;
      sweep_merges = 0;
      empty_results = 0;
      deepest_pending = 0;
      longest_update_run = 0;
      config_switches = 0;
    endfunction

    // Table initialisation after a core reset or the end of memory BIST
    function void init_table();
      for (int dest = 0; dest < DESTS; dest++) begin
        for (int link = 0; link < LINKS; link++) begin
          count[dest][link] = 15;
          age[dest][link] = 3;
        end
        pending[dest].delete();
      end
      for (int tile = 0; tile < TILES; tile++) begin
        sweep_row[tile] = 0;
        sweep_number[tile] = 1;
        update_run[tile] = 0;
        last_result[tile] = -1000;
        last_row[tile] = -1;
        sweep_start[tile].delete();
      end
    endfunction

    function void discard_pending();
      for (int dest = 0; dest < DESTS; dest++) begin
        if (pending[dest].size() != 0)
          loose_until[dest] = 1 << 40;
        pending[dest].delete();
      end
    endfunction

    // Open loose rows are closed a whole sweep after the given cycle.
    function void close_loose(longint cycle);
      foreach (loose_until[dest])
        if (loose_until[dest] > cycle + ROWS * period)
          loose_until[dest] = cycle + ROWS * period;
    endfunction

    function void add_update(int dest, int link, int value, longint cycle);
      pending[dest].push_back('{link, value, cycle, accepted_order++});
      if (pending[dest].size() > deepest_pending)
        deepest_pending = pending[dest].size();
    endfunction

    // A configuration that the core may take from earliest_ns on and must
    // have taken by deadline_ns.
    function void add_version(config_t settings, real earliest_ns, real deadline_ns);
      versions.push_back('{settings, earliest_ns, deadline_ns});
    endfunction

    // Once the ring reports the configuration as taken by the core, every
    // version written so far must be in use by the given time.
    function void settle_versions(real by_ns);
      foreach (versions[index])
        if (versions[index].deadline_ns > by_ns)
          versions[index].deadline_ns = by_ns;
    endfunction

    // The core starts from the reset values until its first transfer.
    function void restart_versions(real now_ns);
      versions.push_back('{default_config(), now_ns, now_ns});
      for (int tile = 0; tile < TILES; tile++)
        floor_version[tile] = versions.size() - 1;
    endfunction

    // One pass over a row with the first used pending updates merged
    function void try_pass(int dest, int used, config_t settings, bit ageing);
      int effective;
      for (int link = 0; link < LINKS; link++) begin
        next_count[link] = count[dest][link];
        next_age[link] = age[dest][link];
        touched[link] = 0;
      end

      for (int index = 0; index < used; index++) begin
        next_count[pending[dest][index].link] = byte'(pending[dest][index].count);
        next_age[pending[dest][index].link] = 0;
        touched[pending[dest][index].link] = 1;
      end

      if (ageing)
        for (int link = 0; link < LINKS; link++)
          if (!touched[link] && next_count[link] != 15) begin
            if (next_age[link] < 3)
              next_age[link]++;
            if (next_age[link] == 3)
              next_count[link] = 15;
          end

      for (int link = 0; link < LINKS; link++)
        if (next_count[link] > stage_limit(settings))
          next_count[link] = 15;

      candidate_min = 15;
      for (int link = 0; link < LINKS; link++) begin
        effective = settings.link_up[link] ? next_count[link] : 15;
        if (effective < candidate_min)
          candidate_min = effective;
      end
      candidate_mask = '0;
      if (candidate_min != 15)
        for (int link = 0; link < LINKS; link++) begin
          effective = settings.link_up[link] ? next_count[link] : 15;
          candidate_mask[link] = (effective == candidate_min);
        end
    endfunction

    function bit ageing_pass(int tile, bit sweep, config_t settings);
      int shift = age_shift(settings);
      if (!sweep || shift == 15)
        return 0;
      return (sweep_number[tile] % (1 << shift)) == 0;
    endfunction

    // Judge one result. Any configuration version between the tile's floor
    // and the newest one already written may apply, and any prefix of the
    // row's pending updates, from the overdue ones to those accepted before
    // the result, may have been merged.
    function void check_result(int lane, int dest, int result_min,
                               logic [127:0] result_mask, longint cycle, real now_ns);
      int tile = dest / ROWS;
      int row = dest % ROWS;
      bit sweep = (row == sweep_row[tile]);
      int low_used = 0;
      int high_used = 0;
      int first = floor_version[tile];
      int last = floor_version[tile];
      bit found = 0;
      int share;
      string pass_kind = sweep ? "sweep" : "update";

      results++;
      if (tile / 2 != lane)
        report($sformatf("cycle %0d: destination %0d (tile %0d) came on result lane %0d",
                         cycle, dest, tile, lane));
      if (cycle - last_result[tile] < period)
        report($sformatf("cycle %0d: tile %0d sent results %0d cycles apart, less than P = %0d",
                         cycle, tile, cycle - last_result[tile], period));
      last_result[tile] = cycle;

      for (int index = 0; index < pending[dest].size(); index++) begin
        if (pending[dest][index].cycle < cycle)
          high_used = index + 1;
        if (pending[dest][index].cycle <= cycle - REFLECT_CYCLES)
          low_used = index + 1;
      end
      if (!sweep) begin
        if (high_used == 0 && cycle >= loose_until[dest])
          report($sformatf("cycle %0d: tile %0d sent row %0d, which is not the sweep row %0d and has no queued update",
                           cycle, tile, row, sweep_row[tile]));
        else if (high_used != 0 && low_used == 0)
          low_used = 1;
      end

      for (int index = floor_version[tile] + 1; index < versions.size(); index++) begin
        if (versions[index].deadline_ns <= now_ns)
          first = index;
        if (versions[index].earliest_ns < now_ns)
          last = index;
      end
      if (last < first)
        last = first;

      if (!sweep && order_check && high_used > 0)
        check_order(cycle, tile, row);

      if (blind(dest)) begin
        try_pass(dest, low_used, versions[first].settings, 0);
        found = 1;
        commit(dest, low_used);
      end

      for (int version = first; version <= last && !found; version++)
        for (int used = low_used; used <= high_used && !found; used++) begin
          try_pass(dest, used, versions[version].settings,
                   ageing_pass(tile, sweep, versions[version].settings));
          if (candidate_min == result_min && candidate_mask == result_mask) begin
            found = 1;
            commit(dest, used);
            if (version != floor_version[tile])
              config_switches++;
            floor_version[tile] = version;
          end
        end

      if (!found) begin
        try_pass(dest, low_used, versions[first].settings,
                 ageing_pass(tile, sweep, versions[first].settings));
        report($sformatf("cycle %0d: destination %0d (tile %0d row %0d, %s pass) gave min %0d mask %032h",
                         cycle, dest, tile, row, pass_kind, result_min, result_mask));
        report($sformatf("  model gives min %0d mask %032h with %0d of %0d queued updates (%0d to %0d allowed, configuration %0d to %0d)",
                         candidate_min, candidate_mask, low_used, pending[dest].size(), low_used, high_used,
                         first, last));
        errors--;
        for (int index = 0; index < low_used && index < 4; index++)
          if (pending[dest][index].cycle <= cycle - REFLECT_CYCLES) begin
            report($sformatf("  overdue update (destination %0d, link %0d, count %0d) accepted at cycle %0d",
                             dest, pending[dest][index].link, pending[dest][index].count,
                             pending[dest][index].cycle));
            errors--;
          end
        // Carry on from the model's own view so that one fault is reported once
        commit(dest, low_used);
        floor_version[tile] = first;
      end

      last_row[tile] = row;

      if (result_min == 15)
        empty_results++;

      share = 0;
      for (int version = first; version <= last; version++)
        if (sweep_share(versions[version].settings) > share)
          share = sweep_share(versions[version].settings);
      if (sweep) begin
        sweep_passes++;
        update_run[tile] = 0;
        if (row == 0)
          sweep_start[tile].push_back(cycle);
        if (row == ROWS - 1)
          sweep_number[tile]++;
        sweep_row[tile] = (row + 1) % ROWS;
      end else begin
        update_passes++;
        update_run[tile]++;
        if (update_run[tile] > longest_update_run)
          longest_update_run = update_run[tile];
        if (update_run[tile] > share - 1)
          report($sformatf("cycle %0d: tile %0d made %0d update passes in a row with sweep share %0d",
                           cycle, tile, update_run[tile], share));
      end
    endfunction

    function bit blind(int dest);
      return blind_tile[dest / ROWS] && dest % ROWS == blind_row;
    endfunction

    // The row just passed held the oldest queued update of its tile, apart
    // from the row of the tile's previous pass, which may still be in flight.
    // Updates reach a tile in acceptance order, so an older update of another
    // row was queued when this row was chosen. Called before the commit.
    function void check_order(longint cycle, int tile, int row);
      int     dest = tile * ROWS + row;
      longint own = pending[dest][0].order;
      order_checks++;
      for (int other = 0; other < ROWS; other++)
        if (other != row && other != last_row[tile] && pending[tile * ROWS + other].size() != 0
            && pending[tile * ROWS + other][0].order < own) begin
          report($sformatf("cycle %0d: tile %0d passed row %0d (oldest update accepted at cycle %0d) ahead of row %0d (queued since cycle %0d)",
                           cycle, tile, row, pending[dest][0].cycle, other,
                           pending[tile * ROWS + other][0].cycle));
          return;
        end
    endfunction

    // Count that the next pass over an entry will give it, with every
    // queued update merged
    function int latest_count(int dest, int link);
      int value = count[dest][link];
      foreach (pending[dest][index])
        if (pending[dest][index].link == link)
          value = pending[dest][index].count;
      return value;
    endfunction

    function bit row_idle(int dest);
      return pending[dest].size() == 0;
    endfunction

    function int pending_total();
      int total = 0;
      for (int dest = 0; dest < DESTS; dest++)
        total += pending[dest].size();
      return total;
    endfunction

    function void commit(int dest, int used);
      for (int link = 0; link < LINKS; link++) begin
        count[dest][link] = next_count[link];
        age[dest][link] = next_age[link];
      end
      if (used > 0 && dest % ROWS == sweep_row[dest / ROWS])
        sweep_merges++;
      merged += used;
      for (int index = 0; index < used; index++)
        void'(pending[dest].pop_front());
    endfunction

    // Every update accepted before the cutoff must have been merged by now.
    function void check_drained(longint cutoff);
      int left = 0;
      for (int dest = 0; dest < DESTS; dest++)
        for (int index = 0; index < pending[dest].size(); index++)
          if (pending[dest][index].cycle <= cutoff) begin
            left++;
            if (left <= 4)
              report($sformatf("update (destination %0d, link %0d, count %0d) accepted at cycle %0d was never reflected",
                               dest, pending[dest][index].link, pending[dest][index].count,
                               pending[dest][index].cycle));
          end
      if (left > 4)
        report($sformatf("%0d accepted updates in all were never reflected", left));
    endfunction

    // Smallest stored count of a row's links, as the table holds it
    function int stored_min(int dest);
      int lowest = 15;
      for (int link = 0; link < LINKS; link++)
        if (count[dest][link] < lowest)
          lowest = count[dest][link];
      return lowest;
    endfunction

  endclass

endpackage
