// ==========================================================================
// reach_engine_tb.sv   Self-checking testbench of the reachability engine
// ==========================================================================

module reach_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reach_model_pkg::*;

  // ------------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------------

  real    period_ns;
  real    ring_period_ns;
  real    ring_phase_ns;
  int     lanes;
  int     period;
  int     seed;
  string  test;
  logic [47:0] expect_bist_fail;
  logic [47:0] expect_bist_fail_late;
  int     fault_row;
  real    fault_until_ns;
  real    fault_late_until_ns;
  real    watchdog_us;

  // Times after which the core must have taken a configuration write
  real    config_deadline_ns;

  // Outputs are held low from this edge after a reset falls
  localparam int RESET_EDGES = 3;

  // upd_ready is held low from this edge after test_mbist rises. A
  // synchronizer on test_mbist may leave it high at the edges before.
  localparam int MBIST_EDGES = 3;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [3:0]   upd_valid;
  logic [43:0]  upd_dest;
  logic [27:0]  upd_link;
  logic [15:0]  upd_count;
  logic         upd_ready;
  logic [3:0]   res_valid;
  logic [43:0]  res_dest;
  logic [15:0]  res_min;
  logic [511:0] res_mask;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         test_mode;
  logic         test_mbist;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  reach_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .upd_valid      (upd_valid),
    .upd_dest       (upd_dest),
    .upd_link       (upd_link),
    .upd_count      (upd_count),
    .upd_ready      (upd_ready),
    .res_valid      (res_valid),
    .res_dest       (res_dest),
    .res_min        (res_min),
    .res_mask       (res_mask),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .test_mbist     (test_mbist),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Errors and random numbers
  // ------------------------------------------------------------------------

  scoreboard   board;
  int          errors;
  int unsigned random_state;
  longint      cycle;
  longint      ring_edge;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns  ERROR  %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + board.errors;
  endfunction

  task automatic finish_bench();
    if (total_errors() == 0) begin
      $display("%0.3f ns  %0d cycles, %0d results judged", $realtime, cycle, board.results);
      $display("BENCH PASS");
    end else begin
      $display("%0.3f ns  %0d errors", $realtime, total_errors());
      $display("BENCH FAIL");
      $error("testbench found %0d errors", total_errors());
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  initial begin
    errors = 0;
    clk = 0;
    ring_clk = 0;
    cycle = 0;
    ring_edge = 0;
    read_options();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void read_options();
    period_ns = 0.74;
    ring_period_ns = 5.0;
    lanes = 128;
    seed = 1;
    test = "sweep";
    expect_bist_fail = '0;
    watchdog_us = 60.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("expect_bist_fail=%h", expect_bist_fail));
    fault_row = 37;
    void'($value$plusargs("sram_fault_address=%d", fault_row));
    fault_until_ns = 1.0e12;
    void'($value$plusargs("sram_fault_until_ns=%f", fault_until_ns));
    expect_bist_fail_late = '0;
    void'($value$plusargs("expect_bist_fail_late=%h", expect_bist_fail_late));
    fault_late_until_ns = fault_until_ns;
    void'($value$plusargs("sram_fault_late_until_ns=%f", fault_late_until_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    period = 128 / lanes + 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    ring_phase_ns = 0.1 + real'(random_below(4900)) / 1000.0;
    config_deadline_ns = 30.0 * ring_period_ns + 50.0 * period_ns;
    board = new();
    board.period = period;
    board.blind_row = fault_row;
    for (int tile = 0; tile < TILES; tile++)
      board.blind_tile[tile] = expect_bist_fail[6 * tile +: 6] != 0;
  endfunction

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test, watchdog_us));
    finish_bench();
  end

  // ------------------------------------------------------------------------
  // Core reset and quiet windows
  // ------------------------------------------------------------------------

  // Outputs are judged only once a reset has acted. From ready_from and
  // quiet_from after rst_n falls or test_mbist rises, upd_ready and
  // res_valid must stay low until the tables have been initialised again.
  // Updates taken in a quiet window are dropped from the model, except
  // those taken from keep_from on, which the block must keep.
  bit     judged;
  bit     quiet;
  longint quiet_from;
  longint ready_from;
  longint keep_from;
  longint quiet_start;
  string  quiet_cause;
  longint release_cycle;
  longint ready_deadline;
  bit     ready_expected;
  longint accepted_total;
  longint accepted_since_reset;

  initial begin
    judged = 0;
    quiet = 1;
    quiet_from = 3;
    ready_from = 3;
    keep_from = 1 << 40;
    quiet_start = 0;
    quiet_cause = "start of power-up";
    release_cycle = 1 << 40;
    ready_deadline = 1 << 40;
    ready_expected = 0;
    accepted_total = 0;
    accepted_since_reset = 0;
  end

  always @(negedge rst_n) begin
    quiet = 1;
    quiet_start = cycle;
    quiet_cause = "fall of rst_n";
    quiet_from = cycle + RESET_EDGES;
    ready_from = cycle + RESET_EDGES;
    keep_from = 1 << 40;
    release_cycle = 1 << 40;
    ready_deadline = 1 << 40;
    ready_expected = 0;
    accepted_since_reset = 0;
    board.init_table();
    board.restart_versions($realtime);
  end

  always @(posedge rst_n) begin
    if (!test_mbist)
      open_after_init();
    board.add_version(ring_config(), $realtime, $realtime + config_deadline_ns);
  end

  // Updates taken up to edge MBIST_EDGES may be kept or dropped, so the
  // tests send only count 15 to initialised rows around a pulse.
  always @(posedge test_mbist) begin
    quiet = 1;
    quiet_start = cycle;
    quiet_cause = "rise of test_mbist";
    quiet_from = cycle + 16;
    ready_from = cycle + MBIST_EDGES;
    keep_from = cycle + MBIST_EDGES + 1;
    release_cycle = 1 << 40;
    ready_deadline = 1 << 40;
    ready_expected = 0;
    board.discard_pending();
  end

  always @(negedge test_mbist)
    if (rst_n === 1'b1) begin
      board.init_table();
      open_after_init();
    end

  function automatic void open_after_init();
    release_cycle = cycle + 256 * period;
    ready_deadline = release_cycle + 64;
    ready_expected = 1;
  endfunction

  // ------------------------------------------------------------------------
  // Update bus driver and result monitor
  // ------------------------------------------------------------------------

  typedef struct {
    logic [3:0] valid;
    int         dest  [4];
    int         link  [4];
    int         count [4];
  } batch_t;

  typedef enum {
    TRAFFIC_IDLE,
    TRAFFIC_RANDOM,
    TRAFFIC_ONE_TILE,
    TRAFFIC_SWEEP_ROW,
    TRAFFIC_WORKLOAD,
    TRAFFIC_ONE_ENTRY
  } traffic_t;

  traffic_t traffic;
  batch_t   scripted [$];
  batch_t   on_bus;
  bit       bus_ready;
  longint   taken_cycle;
  longint   taken_before;
  int       random_load;
  int       hot_dest  [16];
  int       hot_link  [8];
  int       focus_tile;
  int       focus_rows;
  longint   workload_index;
  int       entry_dest;
  int       entry_link;

  initial begin
    traffic = TRAFFIC_IDLE;
    on_bus.valid = 0;
    bus_ready = 0;
    taken_cycle = -1;
    taken_before = -1;
    random_load = 60;
    focus_tile = 0;
    focus_rows = 256;
    workload_index = 0;
    entry_dest = 0;
    entry_link = 0;
    upd_valid = 0;
    upd_dest = 0;
    upd_link = 0;
    upd_count = 0;
  end

  function automatic batch_t empty_batch();
    batch_t batch;
    batch.valid = 0;
    for (int lane = 0; lane < 4; lane++) begin
      batch.dest[lane] = 0;
      batch.link[lane] = 0;
      batch.count[lane] = 15;
    end
    return batch;
  endfunction

  function automatic int random_count();
    int pick = random_below(16);
    return pick == 15 ? 15 : random_below(15);
  endfunction

  function automatic batch_t next_batch();
    batch_t batch = empty_batch();
    int     row;
    int     round;
    if (scripted.size() != 0)
      return scripted.pop_front();
    case (traffic)
      TRAFFIC_RANDOM:
        for (int lane = 0; lane < 4; lane++)
          if (random_below(100) < random_load) begin
            batch.valid[lane] = 1;
            batch.dest[lane] = random_below(2) == 0 ? hot_dest[random_below(16)] : random_below(DESTS);
            if (board.blind(batch.dest[lane]))
              batch.dest[lane] = batch.dest[lane] ^ 1;
            batch.link[lane] = random_below(2) == 0 ? hot_link[random_below(8)] : random_below(LINKS);
            batch.count[lane] = random_count();
          end
      TRAFFIC_ONE_TILE:
        for (int lane = 0; lane < 4; lane++) begin
          batch.valid[lane] = 1;
          batch.dest[lane] = focus_tile * ROWS + random_below(focus_rows);
          batch.link[lane] = random_below(LINKS);
          batch.count[lane] = random_count();
        end
      TRAFFIC_SWEEP_ROW: begin
        // Aim at the rows that the tile's sweep is about to take
        row = (board.sweep_row[focus_tile] + 2 + random_below(4)) % ROWS;
        for (int lane = 0; lane < 4; lane++)
          if (random_below(2) == 0) begin
            batch.valid[lane] = 1;
            batch.dest[lane] = focus_tile * ROWS + row;
            batch.link[lane] = random_below(LINKS);
            batch.count[lane] = random_count();
          end
      end
      TRAFFIC_WORKLOAD: begin
        // One destination a cycle, four links, walking every tile and row.
        // Neighbouring rows and successive rounds alternate counts 5 and 10,
        // so the stored bits flip from pass to pass.
        row = int'((workload_index / TILES) % ROWS);
        round = int'(workload_index / DESTS);
        for (int lane = 0; lane < 4; lane++) begin
          batch.valid[lane] = 1;
          batch.dest[lane] = int'(workload_index % TILES) * ROWS + row;
          batch.link[lane] = lane * 32 + (round / 2) % 32;
          batch.count[lane] = ((row + round) % 2 == 0) ? 5 : 10;
        end
        workload_index++;
      end
      TRAFFIC_ONE_ENTRY:
        for (int lane = 0; lane < 4; lane++) begin
          batch.valid[lane] = 1;
          batch.dest[lane] = entry_dest;
          batch.link[lane] = entry_link;
          batch.count[lane] = 15;
        end
      default: ;
    endcase
    return batch;
  endfunction

  function automatic void drive_batch(batch_t batch);
    upd_valid = batch.valid;
    for (int lane = 0; lane < 4; lane++) begin
      upd_dest[11 * lane +: 11] = 11'(batch.dest[lane]);
      upd_link[7 * lane +: 7] = 7'(batch.link[lane]);
      upd_count[4 * lane +: 4] = 4'(batch.count[lane]);
    end
  endfunction

  always @(negedge clk) begin
    check_core_outputs();
    take_batch();
  end

  // The batch on the bus was sampled at the edge just passed, against the
  // upd_ready seen when it was driven.
  function automatic void take_batch();
    bit accepted = bus_ready && on_bus.valid != 0;
    if (accepted) begin
      for (int lane = 0; lane < 4; lane++)
        if (on_bus.valid[lane]) begin
          accepted_total++;
          if (!quiet || cycle >= keep_from) begin
            accepted_since_reset++;
            board.add_update(on_bus.dest[lane], on_bus.link[lane], on_bus.count[lane], cycle);
          end else
            board.loose_until[on_bus.dest[lane]] = 1 << 40;
        end
      on_bus.valid = 0;
      taken_before = taken_cycle;
      taken_cycle = cycle;
    end
    if (on_bus.valid == 0)
      on_bus = next_batch();
    drive_batch(on_bus);
    bus_ready = (upd_ready === 1'b1);
  endfunction

  function automatic void check_core_outputs();
    if (quiet && cycle >= ready_from && cycle < release_cycle && upd_ready !== 1'b0)
      fail($sformatf("cycle %0d: upd_ready is %b during reset or initialisation, after edge %0d from the %s",
                     cycle, upd_ready, cycle - quiet_start, quiet_cause));
    if (quiet && cycle >= quiet_from) begin
      judged = 1;
      if (res_valid !== 4'b0 && cycle < release_cycle)
        fail($sformatf("cycle %0d: res_valid is %b during reset or initialisation, after edge %0d from the %s",
                       cycle, res_valid, cycle - quiet_start, quiet_cause));
      if (cycle >= release_cycle) begin
        quiet = 0;
        board.close_loose(cycle);
      end
    end
    if (!judged || quiet)
      return;

    if ($isunknown(upd_ready) || $isunknown(res_valid))
      fail($sformatf("cycle %0d: upd_ready %b or res_valid %b unknown", cycle, upd_ready, res_valid));
    if (ready_expected) begin
      if (upd_ready === 1'b1)
        ready_expected = 0;
      else if (cycle > ready_deadline) begin
        fail($sformatf("cycle %0d: upd_ready did not rise after table initialisation", cycle));
        ready_expected = 0;
      end
    end

    for (int lane = 0; lane < 4; lane++)
      if (res_valid[lane] === 1'b1 && $isunknown({res_dest[11 * lane +: 11], res_min[4 * lane +: 4],
                                                  res_mask[128 * lane +: 128]}))
        fail($sformatf("cycle %0d: result lane %0d carries unknown bits", cycle, lane));
      else if (res_valid[lane] === 1'b1)
        board.check_result(lane, int'(res_dest[11 * lane +: 11]), int'(res_min[4 * lane +: 4]),
                           res_mask[128 * lane +: 128], cycle, $realtime);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!(upd_ready === 1'b1 && !quiet) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("upd_ready still low after %0d cycles", limit));
  endtask

  // Waits until no update is queued in the model, then for every row to be
  // published once more, and checks that nothing is left over.
  task automatic drain(int extra);
    longint cutoff;
    traffic = TRAFFIC_IDLE;
    while (scripted.size() != 0 || on_bus.valid != 0)
      @(negedge clk);
    cutoff = cycle;
    wait_cycles(REFLECT_CYCLES + 256 * period + 64 + extra);
    board.check_drained(cutoff);
  endtask

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------

  localparam logic [3:0] NODE = 4'hA;
  localparam int HISTORY = 64;

  localparam int ID           = 8'h00;
  localparam int CONTROL      = 8'h01;
  localparam int LINK_UP0     = 8'h02;
  localparam int BIST_CONTROL = 8'h06;
  localparam int STATUS       = 8'h07;
  localparam int BIST_FAIL_LO = 8'h08;
  localparam int BIST_FAIL_HI = 8'h09;
  localparam int UPDATE_COUNT = 8'h0A;

  typedef struct {
    bit          valid;
    logic [15:0] data;
    int          tag;
  } slot_t;

  slot_t        ring_queue [$];
  bit           history_valid [HISTORY];
  logic [15:0]  history_data  [HISTORY];
  int           history_tag   [HISTORY];
  int           history_place [HISTORY];
  real          history_time  [HISTORY];

  // Ring register model
  logic [31:0]  ring_control;
  logic [127:0] ring_link_up;

  // Set once a write that sets CONTROL.gate_force is sent, which ends the
  // clock gate checks for the rest of the run
  bit           gates_forced = 0;

  // Checking of the forwarded words
  bit           ring_strict;
  int           capture_tag;
  logic [15:0]  capture [$];
  int           next_tag;
  logic [31:0]  read_value;
  bit           read_known;
  bit           frame_served;
  bit           frame_read;
  int           frame_index;
  longint       ring_fall_edge;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_strict = 0;
    capture_tag = -1;
    next_tag = 1;
    ring_fall_edge = 0;
    reset_ring_model();
    for (int index = 0; index < HISTORY; index++) begin
      history_valid[index] = 0;
      history_data[index] = 0;
      history_tag[index] = 0;
      history_place[index] = -1;
      history_time[index] = 0.0;
    end
  end

  function automatic void reset_ring_model();
    ring_control = CONTROL_RESET;
    ring_link_up = '1;
  endfunction

  function automatic config_t ring_config();
    config_t settings;
    settings.control = ring_control;
    settings.link_up = ring_link_up;
    return settings;
  endfunction

  function automatic bit mapped(int index);
    return index <= UPDATE_COUNT;
  endfunction

  int ring_queue_tag;
  initial ring_queue_tag = 0;

  always @(posedge ring_clk)
    record_ring_input();

  function automatic void record_ring_input();
    int slot = int'((ring_edge + 1) % HISTORY);
    int previous = int'(ring_edge % HISTORY);
    ring_edge = ring_edge + 1;
    history_valid[slot] = ring_in_valid;
    history_data[slot] = ring_in_data;
    history_tag[slot] = ring_queue_tag;
    history_time[slot] = $realtime;
    if (!ring_in_valid)
      history_place[slot] = -1;
    else if (history_valid[previous])
      history_place[slot] = history_place[previous] + 1;
    else
      history_place[slot] = 0;
  endfunction

  always @(negedge ring_rst_n) begin
    ring_fall_edge = ring_edge;
    ring_strict = 0;
  end

  always @(posedge ring_rst_n) begin
    reset_ring_model();
    board.add_version(ring_config(), $realtime - 40.0, $realtime + config_deadline_ns);
  end

  always @(negedge ring_clk) begin
    check_ring_output();
    if (ring_queue.size() != 0) begin
      ring_in_valid = ring_queue[0].valid;
      ring_in_data = ring_queue[0].data;
      ring_queue_tag = ring_queue[0].tag;
      void'(ring_queue.pop_front());
    end else begin
      ring_in_valid = 0;
      ring_in_data = 16'h0;
      ring_queue_tag = 0;
    end
  end

  function automatic int slot_of(longint taken);
    return int'(((taken % HISTORY) + HISTORY) % HISTORY);
  endfunction

  // The word on ring_out after edge e was taken in at edge e-3.
  function automatic void check_ring_output();
    longint      taken = ring_edge - 3;
    int          slot = slot_of(taken);
    int          place;
    int          start;
    logic [15:0] header;
    logic [15:0] expected;
    bit          known;

    if (ring_rst_n === 1'b0 && ring_edge >= ring_fall_edge + RESET_EDGES) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring edge %0d: ring_out_valid is %b during ring reset (fell after edge %0d)",
                       ring_edge, ring_out_valid, ring_fall_edge));
      return;
    end
    if (taken < 1)
      return;

    if (!ring_strict) begin
      if (ring_out_valid === 1'b1 && history_tag[slot] == capture_tag && capture_tag > 0)
        capture.push_back(ring_out_data);
      return;
    end

    if (ring_out_valid !== history_valid[slot]) begin
      fail($sformatf("ring edge %0d: ring_out_valid is %b, the word taken in 3 edges before had valid %b",
                     ring_edge, ring_out_valid, history_valid[slot]));
      return;
    end
    if (!history_valid[slot])
      return;

    place = history_place[slot];
    start = slot_of(taken - place);
    header = history_data[start];
    if (place == 0) begin
      frame_served = header[15:12] == NODE && !header[10] && history_valid[slot_of(taken + 1)]
                     && history_valid[slot_of(taken + 2)] && !history_valid[slot_of(taken + 3)];
      frame_read = !header[11];
      frame_index = int'(header[7:0]);
      read_known = 0;
      if (frame_served && frame_read)
        read_known = read_register(frame_index, read_value);
    end

    expected = history_data[slot];
    known = 1;
    if (frame_served && place == 0)
      expected = header | 16'h0400 | (mapped(frame_index) ? 16'h0000 : 16'h0200);
    else if (frame_served && frame_read && (place == 1 || place == 2)) begin
      known = read_known;
      expected = place == 1 ? read_value[31:16] : read_value[15:0];
    end

    if (history_tag[slot] == capture_tag && capture_tag > 0)
      capture.push_back(ring_out_data);
    if (known && ring_out_data !== expected)
      fail($sformatf("ring edge %0d: word %0d of a frame (header %04h) forwarded as %04h, expected %04h",
                     ring_edge, place, header, ring_out_data, expected));

    if (frame_served && !frame_read && place == 2)
      write_register(frame_index, {history_data[slot_of(taken - 1)], history_data[slot]},
                     history_time[slot]);
  endfunction

  // Value of a register as a read returns it, where the ring alone decides it
  function automatic bit read_register(int index, output logic [31:0] value);
    value = 32'h0;
    case (index)
      ID:      value = ID_VALUE;
      CONTROL: value = ring_control;
      LINK_UP0, LINK_UP0 + 1, LINK_UP0 + 2, LINK_UP0 + 3:
               value = ring_link_up[32 * (index - LINK_UP0) +: 32];
      BIST_CONTROL, STATUS, BIST_FAIL_LO, BIST_FAIL_HI, UPDATE_COUNT:
               return 0;
      default: value = 32'h0;
    endcase
    return 1;
  endfunction

  function automatic void write_register(int index, logic [31:0] value, real written_ns);
    bit changed = 1;
    case (index)
      CONTROL:
        ring_control = store_control(value);
      LINK_UP0, LINK_UP0 + 1, LINK_UP0 + 2, LINK_UP0 + 3:
        ring_link_up[32 * (index - LINK_UP0) +: 32] = value;
      default:
        changed = 0;
    endcase
    if (changed)
      board.add_version(ring_config(), written_ns, written_ns + config_deadline_ns);
  endfunction

  function automatic logic [15:0] header_word(logic [3:0] node, bit write, bit done, int index);
    return {node, write, done, 1'b0, 1'b0, 8'(index)};
  endfunction

  // Sends words as one frame. The words forwarded for it are left in capture.
  task automatic ring_frame(int length, logic [15:0] word0, logic [15:0] word1 = 0,
                            logic [15:0] word2 = 0, logic [15:0] word3 = 0,
                            logic [15:0] word4 = 0, logic [15:0] word5 = 0);
    logic [15:0] words [6];
    int tag = next_tag++;
    words = '{word0, word1, word2, word3, word4, word5};
    capture.delete();
    capture_tag = tag;
    for (int index = 0; index < length; index++)
      ring_queue.push_back('{1'b1, words[index], tag});
    ring_queue.push_back('{1'b0, 16'h0, 0});
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    repeat (5) @(negedge ring_clk);
    capture_tag = -1;
  endtask

  task automatic ring_write(int index, logic [31:0] value, bit may_be_cut = 0);
    if (index == CONTROL && value[16])
      gates_forced = 1;
    ring_frame(3, header_word(NODE, 1, 0, index), value[31:16], value[15:0]);
    if (capture.size() != 3 && !may_be_cut)
      fail($sformatf("write of register %02h: %0d words came back", index, capture.size()));
  endtask

  task automatic ring_read(int index, output logic [31:0] value);
    ring_frame(3, header_word(NODE, 0, 0, index), 16'h0, 16'h0);
    value = 32'h0;
    if (capture.size() != 3)
      fail($sformatf("read of register %02h: %0d words came back", index, capture.size()));
    else
      value = {capture[1], capture[2]};
  endtask

  task automatic ring_idle(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Reads STATUS until config_synced is set
  task automatic wait_config_synced();
    logic [31:0] status;
    int tries = 0;
    do begin
      ring_read(STATUS, status);
      tries++;
    end while (!status[0] && tries < 12);
    if (!status[0])
      fail("STATUS.config_synced did not rise after a configuration write");
    else
      board.settle_versions($realtime + 64.0 * period_ns * period);
  endtask

  // Reads a status register until a refresh has surely passed
  task automatic read_settled(int index, output logic [31:0] value);
    ring_idle(20);
    ring_read(index, value);
  endtask

  task automatic set_link_up(logic [127:0] links, bit may_be_cut = 0);
    for (int word = 0; word < 4; word++)
      if (links[32 * word +: 32] != ring_link_up[32 * word +: 32])
        ring_write(LINK_UP0 + word, links[32 * word +: 32], may_be_cut);
  endtask

  task automatic set_control(logic [31:0] value);
    ring_write(CONTROL, value);
  endtask

  // Control values for a chosen stage limit, ageing shift and gate force
  function automatic logic [31:0] control_word(int limit, int shift, int share, bit force_gates);
    return {15'h0, force_gates, 3'h0, 5'(share), 4'(shift), 4'(limit)};
  endfunction

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  task automatic power_up(real length_ns);
    rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    test_mbist = 0;
    scan_en = 0;
    scan_in = '0;
    #(length_ns);
    ring_rst_n = 1;
    rst_n = 1;
    wait_ready(256 * period + 200);
    ring_idle(4);
    ring_strict = 1;
  endtask

  task automatic pulse_core_reset(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic ring_settle();
    while (ring_queue.size() != 0)
      @(negedge ring_clk);
    ring_idle(8);
    ring_strict = 1;
  endtask

  function automatic void pick_hot_set();
    for (int index = 0; index < 16; index++)
      hot_dest[index] = random_below(DESTS);
    for (int index = 0; index < 8; index++)
      hot_link[index] = random_below(LINKS);
  endfunction

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  initial begin
    #0.01;
    power_up(test == "min_resets" ? 25.0 : 40.0);
    case (test)
      "sweep":       test_sweep();
      "workload":    test_workload();
      "random":      test_random();
      "hazards":     test_hazards();
      "queue":       test_queue();
      "links":       test_links();
      "limits":      test_limits();
      "resets":      test_resets();
      "min_resets":  test_min_resets();
      "ring":        test_ring();
      "bist":        test_bist();
      "bist_stop":   test_bist_stop();
      "mbist_pulse": test_mbist_pulse();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    if (test != "mbist_pulse" && $test$plusargs("mbist_pulse"))
      test_mbist_pulse();
    finish_bench();
  end

  // Sweep cycles of every tile, from its last two starts of row 0
  function automatic int sweep_cycles(int tile);
    int starts = board.sweep_start[tile].size();
    if (starts < 2)
      return -1;
    return int'(board.sweep_start[tile][starts - 1] - board.sweep_start[tile][starts - 2]);
  endfunction

  // ------------------------------------------------------------------------
  // Sweep: the whole table is published every 256 P cycles
  // ------------------------------------------------------------------------

  task automatic test_sweep();
    int cycles;
    int worst = 0;
    wait_cycles(2 * 256 * period + 64);
    for (int tile = 0; tile < TILES; tile++) begin
      cycles = sweep_cycles(tile);
      if (cycles != 256 * period)
        fail($sformatf("tile %0d swept its 256 rows in %0d cycles, expected %0d", tile, cycles, 256 * period));
      if (cycles > worst)
        worst = cycles;
    end
    if (board.results < 2 * DESTS)
      fail($sformatf("only %0d results in two sweeps", board.results));
    $display("FIGURE sweep_cycles %0d", worst);
  endtask

  // ------------------------------------------------------------------------
  // Workload: the power virus
  // ------------------------------------------------------------------------

  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    longint start_sweeps [TILES];
    real    start_ns;
    real    rate;
    real    sweep_rate;
    longint low_ready = 0;
    int     window = 1536;
    longint sweeps = 0;
    longint sweep_span = 0;

    set_control(control_word(14, 15, 8, 1));
    wait_config_synced();
    traffic = TRAFFIC_WORKLOAD;
    wait_cycles(DESTS / 2);

    start_cycle = cycle;
    start_ns = $realtime;
    start_accepted = accepted_total;
    for (int tile = 0; tile < TILES; tile++)
      start_sweeps[tile] = board.sweep_start[tile].size();
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    repeat (window) begin
      @(negedge clk);
      if (upd_ready !== 1'b1)
        low_ready++;
    end
    $display("FIGURE virus_end_ns %0.1f", $realtime);

    rate = real'(accepted_total - start_accepted) / real'(cycle - start_cycle);
    // Mean time from one start of row 0 to the next, over the window
    for (int tile = 0; tile < TILES; tile++) begin
      int last = board.sweep_start[tile].size() - 1;
      if (last - start_sweeps[tile] < 1)
        fail($sformatf("tile %0d did not complete a sweep in the workload window", tile));
      else begin
        sweeps += last - start_sweeps[tile];
        sweep_span += board.sweep_start[tile][last] - board.sweep_start[tile][start_sweeps[tile]];
      end
    end
    sweep_rate = real'(sweep_span) / real'(sweeps > 0 ? sweeps : 1);
    $display("workload: %0.3f updates accepted a cycle, upd_ready low in %0d of %0d cycles",
             rate, low_ready, window);
    $display("workload: one sweep every %0.1f cycles in each tile (%0d with no updates)",
             sweep_rate, 256 * period);
    if (low_ready != 0)
      fail($sformatf("the update bus was not taken at four a cycle (ready low in %0d cycles)", low_ready));
    drain(0);
  endtask

  // ------------------------------------------------------------------------
  // Random traffic against the model
  // ------------------------------------------------------------------------

  task automatic test_random();
    logic [31:0]  value;
    logic [127:0] links;
    pick_hot_set();
    for (int phase = 0; phase < 4; phase++) begin
      random_load = 30 + random_below(70);
      traffic = TRAFFIC_RANDOM;
      wait_cycles(750);
      if (phase == 1)
        set_control(control_word(14, 15, 2 + random_below(15), 0));
      if (phase == 2) begin
        links = '1;
        for (int down = 0; down < 6; down++)
          links[random_below(8) == 0 ? random_below(LINKS) : hot_link[random_below(8)]] = 1'b0;
        set_link_up(links);
      end
    end
    drain(0);
    read_settled(UPDATE_COUNT, value);
    if (value != 32'(accepted_since_reset))
      fail($sformatf("UPDATE_COUNT reads %0d, %0d updates were accepted", value, accepted_since_reset));
    $display("random: %0d updates accepted, %0d results, %0d update passes, deepest row queue %0d",
             accepted_since_reset, board.results, board.update_passes, board.deepest_pending);
  endtask

  // ------------------------------------------------------------------------
  // Update queue: overwrites, allocation and age order
  // ------------------------------------------------------------------------

  // Traffic for these tests is laid out slot by slot before it is sent.
  // Each row carries one link, and every count differs from the counts
  // before it, so each result shows exactly which prefix of its row's
  // updates was merged, and the model knows the queue of every tile.
  batch_t plan [$];
  int     unused_row [TILES];

  initial
    foreach (unused_row[tile])
      unused_row[tile] = 0;

  function automatic int take_row(int tile);
    int row = unused_row[tile];
    if (row >= ROWS)
      fail($sformatf("the queue tests ran out of unused rows in tile %0d", tile));
    unused_row[tile] = row + 1;
    return tile * ROWS + row % ROWS;
  endfunction

  // Counts for the updates of one entry, all different and different from
  // the stored count. Single-bit counts make two entries that are merged
  // together visible, since their OR is neither of them.
  function automatic void pick_counts(int dest, int link, int updates, bit single, ref int counts [$]);
    int  seen [$];
    int  value;
    bit  taken;
    counts.delete();
    seen.push_back(board.latest_count(dest, link));
    while (counts.size() < updates) begin
      value = single ? 1 << random_below(4) : random_below(15);
      taken = 0;
      foreach (seen[index])
        taken |= seen[index] == value;
      if (!taken) begin
        counts.push_back(value);
        seen.push_back(value);
      end
    end
  endfunction

  function automatic int free_lanes(int slot);
    int free = 0;
    while (plan.size() <= slot)
      plan.push_back(empty_batch());
    for (int lane = 0; lane < 4; lane++)
      free += plan[slot].valid[lane] ? 0 : 1;
    return free;
  endfunction

  // Last index of the run of updates that share the slot of the first
  function automatic int same_slot_end(int offsets [$], int first);
    int last = first;
    while (last + 1 < offsets.size() && offsets[last + 1] == offsets[first])
      last++;
    return last;
  endfunction

  // Lays out the updates of one entry at the first slot from start where
  // they fit. Updates that share a slot take rising lanes, so that the
  // later one is the newer.
  function automatic void plan_entry(int start, int dest, int link, int offsets [$], int counts [$]);
    int     slot = start;
    int     first;
    int     last;
    int     lanes [$];
    bit     fits = 0;
    batch_t batch;

    while (!fits) begin
      fits = 1;
      for (first = 0; first < offsets.size(); first = last + 1) begin
        last = same_slot_end(offsets, first);
        if (free_lanes(slot + offsets[first]) < last - first + 1)
          fits = 0;
      end
      if (!fits)
        slot++;
    end

    for (first = 0; first < offsets.size(); first = last + 1) begin
      last = same_slot_end(offsets, first);
      batch = plan[slot + offsets[first]];
      lanes.delete();
      for (int lane = 0; lane < 4; lane++)
        if (!batch.valid[lane])
          lanes.push_back(lane);
      while (lanes.size() > last - first + 1)
        lanes.delete(random_below(lanes.size()));
      for (int index = first; index <= last; index++) begin
        batch.valid[lanes[index - first]] = 1'b1;
        batch.dest[lanes[index - first]] = dest;
        batch.link[lanes[index - first]] = link;
        batch.count[lanes[index - first]] = counts[index];
      end
      plan[slot + offsets[first]] = batch;
    end
  endfunction

  task automatic send_plan();
    foreach (plan[slot])
      scripted.push_back(plan[slot]);
    plan.delete();
    quiet_bus();
  endtask

  // Waits until every update sent has been merged
  task automatic wait_merged(int limit);
    int waited = 0;
    while (board.pending_total() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d updates were still queued %0d cycles after the queue test", board.pending_total(), limit));
  endtask

  // A second and third update to an entry at every spacing from 0 to 9
  // cycles, on a lightly loaded queue, so that they land before, at and
  // after the cycles in which the first is claimed and freed.
  task automatic test_queue_spacing();
    int offsets [$];
    int counts [$];
    int dest;
    int link;
    int next;
    int start = 0;

    for (int round = 0; round < 24; round++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        offsets.delete();
        if (round < 10)
          offsets = '{0, round};
        else if (round < 20)
          offsets = '{0, 0, round - 10};
        else begin
          next = 0;
          repeat (4) begin
            offsets.push_back(next);
            next += random_below(3);
          end
        end
        dest = take_row(tile);
        link = random_below(LINKS);
        pick_counts(dest, link, offsets.size(), offsets.size() <= 3 && random_below(2) == 0, counts);
        plan_entry(start + random_below(4), dest, link, offsets, counts);
      end
      start += 6;
    end
    send_plan();
  endtask

  // One tile at a time gets a burst of new rows, which fills its queue,
  // and then a new row on lane 3 in every cycle. Lanes 1 and 2 carry second
  // updates to rows queued a little earlier, which overwrite them in place
  // and so push the new row on lane 3 to a higher entry. Lane 0 carries a
  // last update to each row in turn, one every other cycle, close to the
  // rate at which the tile takes rows, so that these land in a slowly
  // drifting position before, at or after the cycles in which each row is
  // chosen, claimed and freed. The lane 0 run starts one cycle later in each
  // tile. Counts have two bits set, so that the OR of two different counts
  // is neither of them.
  int full_dest [$];
  int full_link [$];
  int full_used [$];

  function automatic void plan_full(int slot, int lane, int row);
    int     pairs [6] = '{3, 5, 6, 9, 10, 12};
    int     pick;
    batch_t batch;
    void'(free_lanes(slot));
    do
      pick = random_below(6);
    while (full_used[row][pick]);
    full_used[row] |= 1 << pick;
    batch = plan[slot];
    batch.valid[lane] = 1'b1;
    batch.dest[lane] = full_dest[row];
    batch.link[lane] = full_link[row];
    batch.count[lane] = pairs[pick];
    plan[slot] = batch;
  endfunction

  function automatic void plan_full_row(int slot, int lane, int tile);
    full_dest.push_back(take_row(tile));
    full_link.push_back(random_below(LINKS));
    full_used.push_back(0);
    plan_full(slot, lane, full_dest.size() - 1);
  endfunction

  task automatic test_queue_full();
    localparam int FILL = 24;
    localparam int SLOTS = 40;
    int first;
    int recent;
    int walk;
    int low_ready;

    for (int tile = 0; tile < TILES; tile++) begin
      first = full_dest.size();
      recent = first + FILL / 2;
      walk = first;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot < FILL / 4) begin
          for (int lane = 0; lane < 4; lane++)
            plan_full_row(slot, lane, tile);
          continue;
        end
        if (slot >= FILL / 4 + tile && (slot - tile) % 2 == 0 && walk < full_dest.size())
          plan_full(slot, 0, walk++);
        for (int lane = 1; lane < 3; lane++)
          if (recent < full_dest.size() - 2) begin
            plan_full(slot, lane, recent);
            recent++;
          end
        plan_full_row(slot, 3, tile);
      end

      foreach (plan[slot])
        scripted.push_back(plan[slot]);
      plan.delete();
      low_ready = 0;
      while (scripted.size() != 0 || on_bus.valid != 0) begin
        @(negedge clk);
        if (upd_ready !== 1'b1)
          low_ready++;
      end
      if (low_ready == 0)
        fail($sformatf("no back-pressure with every lane aimed at tile %0d", tile));
    end
  endtask

  // One tile at a time gets 20 new rows in five cycles, and then each of
  // those rows gets one to three more updates in consecutive cycles, some
  // of them two lanes in one cycle, timed around the pass that takes it.
  // New rows on random lanes keep the queue close to full, so entries are
  // taken at every rank and the last update of a row lands before, at and
  // after its claim. Counts are single bits, all different within a row,
  // so a lost last update or two entries merged together always shows.
  task automatic test_queue_streams();
    localparam int FILL = 20;
    localparam int SPAN = 48;
    int counts [$];
    int first [$];
    int offsets [$];
    int start;
    int gap;
    int dest;
    int link;

    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < FILL; index++) begin
        dest = take_row(tile);
        link = random_below(LINKS);
        pick_counts(dest, link, 1 + random_below(4), 1, counts);
        offsets = '{0};
        first = '{counts[0]};
        plan_entry(index / 4, dest, link, offsets, first);
        if (counts.size() > 1) begin
          void'(counts.pop_front());
          offsets.delete();
          gap = 0;
          foreach (counts[update]) begin
            offsets.push_back(gap);
            gap += random_below(3) == 0 ? 0 : 1;
          end
          start = FILL / 4 + 2 * index + random_below(9) - 4;
          plan_entry(start < FILL / 4 ? FILL / 4 : start, dest, link, offsets, counts);
        end
      end

      for (int slot = FILL / 4; slot < SPAN; slot++)
        if (free_lanes(slot) != 0 && random_below(3) == 0) begin
          dest = take_row(tile);
          link = random_below(LINKS);
          pick_counts(dest, link, 1, 1, counts);
          offsets = '{0};
          plan_entry(slot, dest, link, offsets, counts);
        end

      send_plan();
      wait_cycles(random_below(8));
    end
  endtask

  // Bursts of updates to one tile at a time, in turn, again fill every
  // queue. A third of the rows get two links at one count, which are
  // freed together and so vary the order in which entries are reused. Half
  // of the other rows get a second update while they wait.
  task automatic test_queue_bursts();
    localparam int BURST = 36;
    int offsets [$];
    int counts [$];
    int dest;
    int link;
    int start = 0;
    int low_ready = 0;

    for (int round = 0; round < 2 * TILES; round++) begin
      for (int update = 0; update < BURST; update++) begin
        dest = take_row(round % TILES);
        link = random_below(LINKS);
        offsets.delete();
        offsets.push_back(0);
        if (random_below(3) == 0) begin
          counts = '{1 + random_below(14)};
          plan_entry(start, dest, link, offsets, counts);
          offsets[0] = random_below(3);
          plan_entry(start, dest, (link + 1 + random_below(LINKS - 1)) % LINKS, offsets, counts);
        end else begin
          if (random_below(2) == 0)
            offsets.push_back(1 + random_below(40));
          pick_counts(dest, link, offsets.size(), offsets.size() <= 3 && random_below(2) == 0, counts);
          plan_entry(start, dest, link, offsets, counts);
        end
        while (free_lanes(start) == 0)
          start++;
      end
      start += 4;
    end

    foreach (plan[slot])
      scripted.push_back(plan[slot]);
    plan.delete();
    while (scripted.size() != 0 || on_bus.valid != 0) begin
      @(negedge clk);
      if (upd_ready !== 1'b1)
        low_ready++;
    end
    if (low_ready < 4 * TILES)
      fail($sformatf("upd_ready was low in only %0d cycles, so the queues did not fill", low_ready));
  endtask

  // ------------------------------------------------------------------------
  // Deep queue: last updates aimed at one entry, and age order
  // ------------------------------------------------------------------------

  // These cases run in tile 0 on an empty queue, one at a time. Rows 0 to
  // 23 of tile 0 are fill rows, which hold the queue at a given depth
  // around the aimed rows. Each case gives every fill row a new link at
  // count 14, which adds a bit to its mask, so every update still changes
  // a result and the model knows the queue exactly.
  int fill_dest [$];
  int aim_cases;

  initial
    aim_cases = 0;

  function automatic void plan_update(int slot, int lane, int dest, int link, int count);
    batch_t batch;
    void'(free_lanes(slot));
    batch = plan[slot];
    if (batch.valid[lane])
      fail($sformatf("queue test plan puts two updates on lane %0d of slot %0d", lane, slot));
    batch.valid[lane] = 1'b1;
    batch.dest[lane] = dest;
    batch.link[lane] = link;
    batch.count[lane] = count;
    plan[slot] = batch;
  endfunction

  // A sweep pass takes every queued update of its row, which would move
  // the passes of a case. Each case therefore starts only once the sweep
  // of its tile is more than 16 rows short of every row that it uses.
  task automatic wait_sweep_clear(int rows [$], int tile = 0);
    bit     clear = 0;
    longint waited = 0;
    while (!clear && waited < 2 * ROWS * period) begin
      clear = 1;
      foreach (rows[index])
        if ((rows[index] - board.sweep_row[tile] + ROWS) % ROWS <= 16)
          clear = 0;
      if (!clear) begin
        @(negedge clk);
        waited++;
      end
    end
    if (!clear)
      fail($sformatf("the sweep of tile %0d did not leave the rows of a queue case", tile));
  endtask

  // Sends depth + 1 updates four a slot from slot lead, the aimed row's
  // first update at position place and fill rows around it. The aimed
  // row's later updates follow at the given slots after its first, on the
  // given lanes. Every count of the aimed row is a single bit, so a lost
  // last update, or two of its updates merged together, shows.
  task automatic aim_case(int depth, int place, int lead, int slots [$], int lanes [$]);
    int counts [$];
    int rows [$];
    int dest = take_row(0);
    int link = random_below(LINKS);
    int first_slot = lead + place / 4;
    int fill = 0;

    pick_counts(dest, link, slots.size() + 1, 1, counts);
    for (int position = 0; position <= depth; position++)
      if (position == place)
        plan_update(first_slot, place % 4, dest, link, counts[0]);
      else
        plan_update(lead + position / 4, position % 4, fill_dest[fill++], aim_cases % LINKS, 14);
    foreach (slots[index])
      plan_update(first_slot + slots[index], lanes[index], dest, link, counts[index + 1]);
    aim_cases++;

    rows = fill_dest[0:depth - 1];
    rows.push_back(dest);
    wait_sweep_clear(rows);
    send_plan();
    wait_merged(REFLECT_CYCLES + 64);
  endtask

  // A row queued behind 23 fill rows takes the top entry and is passed
  // after them, and one behind 19 takes entry 19. Its last update goes out
  // on lane 2 in each slot around the claim of that pass, so that it lands
  // before, at and after the capture edge. In the third group the aimed
  // row is queued first with 15 fill rows behind it. Its second update
  // takes the next free entry at its claim, and the third, on lane 2 a
  // cycle later, must overwrite that entry. The slots hold at 128 lanes,
  // and each group starts in two slots of opposite parity.
  task automatic test_queue_aim();
    for (int fill = 0; fill < 24; fill++)
      fill_dest.push_back(take_row(0));
    for (int lead = 0; lead < 2; lead++) begin
      for (int offset = 48; offset <= 54; offset++)
        aim_case(23, 23, lead, '{offset}, '{2});
      for (int offset = 40; offset <= 45; offset++)
        aim_case(19, 19, lead, '{offset}, '{2});
      for (int offset = 4; offset <= 6; offset++)
        aim_case(15, 0, lead, '{offset, offset + 1}, '{0, 2});
    end
  endtask

  // A row on four links takes the four lowest entries and is passed first,
  // while 17 fill rows and then row W take the entries above it. A slot
  // after that pass puts updates for three of the fill rows and then row X
  // into the freed entries, so X waits in a low entry behind W in a high
  // one. The fill updates leave with their rows' passes, and W must then
  // be passed before X. W is even and X is W + 1, so that a choice that
  // mixed the bits of both rows would pass X.
  task automatic age_case(int lead);
    int rows [$];
    int row_a = take_row(0);
    int row_w;
    int row_x;
    int link = aim_cases % LINKS;
    int extra = (aim_cases + 1) % LINKS;

    if (unused_row[0] % 2 == 1)
      void'(take_row(0));
    row_w = take_row(0);
    row_x = take_row(0);

    for (int lane = 0; lane < 4; lane++)
      plan_update(lead, lane, row_a, 30 * lane + 7, 9);
    for (int fill = 0; fill < 17; fill++)
      plan_update(lead + 1 + fill / 4, fill % 4, fill_dest[fill], link, 14);
    plan_update(lead + 5, 1, row_w, 40, 3);
    for (int fill = 6; fill < 9; fill++)
      plan_update(lead + 8, fill - 6, fill_dest[fill], extra, 14);
    plan_update(lead + 8, 3, row_x, 41, 5);
    aim_cases += 2;

    rows = fill_dest[0:16];
    rows.push_back(row_a);
    rows.push_back(row_w);
    rows.push_back(row_x);
    wait_sweep_clear(rows);
    send_plan();
    wait_merged(REFLECT_CYCLES + 64);
  endtask

  // ------------------------------------------------------------------------
  // Queue of every tile: overwrites at every entry, top entry
  // ------------------------------------------------------------------------

  // A tile's queue reaches its top entries only when it fills from empty in
  // six cycles, because upd_ready needs eight free entries while updates
  // stream. A burst fills entries 0 to 23 in order only when the tile's
  // first pass frees entry 0 after the sixth batch, so each burst starts in
  // the cycle parity that the tile's results give for it.
  int tile_fill [TILES][$];
  int tile_fill_link [TILES];
  int tile_cases;

  initial begin
    tile_cases = 0;
    foreach (tile_fill_link[tile])
      tile_fill_link[tile] = 0;
  end

  function automatic void take_tile_fill(int tile, int rows);
    while (tile_fill[tile].size() < rows)
      tile_fill[tile].push_back(take_row(tile));
  endfunction

  // Every fill row gets a new link at count 14 in each case, which adds a
  // bit to its mask, so the fill updates change results as well.
  function automatic void plan_fill(int slot, int lane, int tile, int index);
    plan_update(slot, lane, tile_fill[tile][index], tile_fill_link[tile], 14);
  endfunction

  // Waits for the cycle parity in which a burst's first pass frees entry 0
  // after the sixth batch. Update stage k feeds tiles 2k and 2k+1, and the
  // results of tiles 0 to 3 take one register more than those of 4 to 7.
  task automatic wait_tile_phase(int tile);
    while ((cycle - board.last_result[tile] + tile / 2 + (tile < 4 ? 1 : 0)) % 2 != 1)
      @(negedge clk);
  endtask

  task automatic send_tile_case(int tile, int rows [$]);
    wait_sweep_clear(rows, tile);
    wait_tile_phase(tile);
    send_plan();
    wait_merged(REFLECT_CYCLES + 64);
    tile_cases++;
  endtask

  // The cases below put a new row into every entry of a tile's queue and
  // give it a second update to its link at least five slots before the
  // edge that claims the row, on lane (entry + turn) mod 4. That update
  // must overwrite the row's entry in place. The two counts of each row are
  // single bits, so two entries merged together show.
  function automatic void plan_entry_updates(int tile, int entry, int turn, int first_slot, int first_lane,
                                             int second_slot, ref int rows [$]);
    int dest = take_row(tile);
    int link = random_below(LINKS);
    int counts [$];

    pick_counts(dest, link, 2, 1, counts);
    plan_update(first_slot, first_lane, dest, link, counts[0]);
    plan_update(second_slot, (entry + turn) % 4, dest, link, counts[1]);
    rows.push_back(dest);
  endfunction

  // Twelve fill rows and then twelve new rows fill the empty queue, which
  // passes the rows in order, one a slot with a sweep pass after every
  // seven. The new rows take entries 12 to 23, and claims gives the slot of
  // the edge that claims each of them at 128 lanes.
  task automatic high_entry_case(int tile, int turn);
    int claims [12] = '{30, 32, 36, 38, 40, 42, 44, 46, 48, 52, 54, 56};
    int rows [$];

    take_tile_fill(tile, 24);
    for (int position = 0; position < 12; position++)
      plan_fill(position / 4, position % 4, tile, position);
    for (int entry = 12; entry < 24; entry++)
      plan_entry_updates(tile, entry, turn, entry / 4, entry % 4, claims[entry - 12] - 5, rows);
    tile_fill_link[tile] = (tile_fill_link[tile] + 1) % LINKS;

    for (int index = 0; index < 12; index++)
      rows.push_back(tile_fill[tile][index]);
    send_tile_case(tile, rows);
  endtask

  // Twenty-four fill rows fill the empty queue. From slot 24, as the first
  // of them leave, twelve new rows follow on lane 0, one every other slot,
  // and take entries 0 to 11 behind the other fill rows.
  task automatic low_entry_case(int tile, int turn);
    int rows [$];

    take_tile_fill(tile, 24);
    for (int position = 0; position < 24; position++)
      plan_fill(position / 4, position % 4, tile, position);
    for (int entry = 0; entry < 12; entry++)
      plan_entry_updates(tile, entry, turn, 24 + 2 * entry, 0, 47 + 2 * entry, rows);
    tile_fill_link[tile] = (tile_fill_link[tile] + 1) % LINKS;

    rows = {rows, tile_fill[tile]};
    send_tile_case(tile, rows);
  endtask

  // Twenty-three fill rows and then a new row fill the empty queue, and the
  // new row takes the top entry on link 59 with count 7, its only update.
  task automatic top_entry_case(int tile);
    int rows [$];
    int dest = take_row(tile);

    take_tile_fill(tile, 24);
    for (int position = 0; position < 23; position++)
      plan_fill(position / 4, position % 4, tile, position);
    plan_update(5, 3, dest, 59, 7);
    tile_fill_link[tile] = (tile_fill_link[tile] + 1) % LINKS;

    rows = tile_fill[tile][0:22];
    rows.push_back(dest);
    send_tile_case(tile, rows);
  endtask

  task automatic test_queue_tiles();
    for (int tile = 0; tile < TILES; tile++) begin
      top_entry_case(tile);
      for (int turn = 0; turn < 4; turn++) begin
        high_entry_case(tile, turn);
        low_entry_case(tile, turn);
      end
    end
  endtask

  task automatic test_queue();
    logic [31:0] value;

    // Deep claims and age order on the empty table
    board.order_check = 1;
    test_queue_aim();
    for (int lead = 0; lead < 2; lead++)
      age_case(lead);
    test_queue_tiles();
    board.order_check = 0;
    drain(0);

    read_settled(UPDATE_COUNT, value);
    if (value != 32'(accepted_since_reset))
      fail($sformatf("UPDATE_COUNT reads %0d, %0d updates were accepted", value, accepted_since_reset));
    $display("queue: %0d cases in tile 0, %0d over all tiles, %0d update passes checked for age order",
             aim_cases, tile_cases, board.order_checks);
  endtask

  // ------------------------------------------------------------------------
  // Hazards of the design review
  // ------------------------------------------------------------------------

  task automatic send_burst(int dest, int updates);
    batch_t batch;
    for (int index = 0; index < updates; index += 4) begin
      batch = empty_batch();
      for (int lane = 0; lane < 4 && index + lane < updates; lane++) begin
        batch.valid[lane] = 1;
        batch.dest[lane] = dest;
        batch.link[lane] = random_below(2) == 0 ? random_below(6) : random_below(LINKS);
        batch.count[lane] = random_count();
      end
      scripted.push_back(batch);
    end
  endtask

  task automatic test_hazards();
    logic [31:0] value;
    int tile;
    int dest;

    // Queue tests on the empty table
    board.order_check = 1;
    test_queue_spacing();
    test_queue_streams();
    test_queue_full();
    test_queue_bursts();
    wait_merged(REFLECT_CYCLES + 64);
    board.order_check = 0;

    // Bursts of 24 updates to one row while it is in flight
    for (int burst = 0; burst < 24; burst++) begin
      tile = random_below(TILES);
      dest = tile * ROWS + (board.sweep_row[tile] + 3 + random_below(3)) % ROWS;
      send_burst(dest, 24);
      while (scripted.size() != 0)
        @(negedge clk);
      wait_cycles(random_below(12));
    end
    wait_ready(REFLECT_CYCLES);

    // Updates aimed at the sweep row
    for (int round = 0; round < 3; round++) begin
      focus_tile = random_below(TILES);
      traffic = TRAFFIC_SWEEP_ROW;
      wait_cycles(200);
    end
    drain(0);
    if (board.sweep_merges == 0)
      fail("no sweep pass merged an update, so the sweep-row case was not reached");

    read_settled(UPDATE_COUNT, value);
    if (value != 32'(accepted_since_reset))
      fail($sformatf("UPDATE_COUNT reads %0d, %0d updates were accepted", value, accepted_since_reset));
    if (board.order_checks < 500)
      fail($sformatf("only %0d update passes were checked for age order", board.order_checks));
    $display("hazards: %0d updates, %0d sweep passes merged updates, longest run of update passes %0d",
             accepted_since_reset, board.sweep_merges, board.longest_update_run);
    $display("hazards: %0d update passes checked for age order", board.order_checks);
  endtask

  // ------------------------------------------------------------------------
  // Link state changes landing in every cycle of a pass
  // ------------------------------------------------------------------------

  // Fills eight rows of every tile with routes of random counts on the
  // links that the test takes up and down, so that every bit of the
  // reduce depends on the link state.
  task automatic fill_link_rows();
    batch_t batch;
    for (int tile = 0; tile < TILES; tile++)
      for (int row = 0; row < 8; row++) begin
        batch = empty_batch();
        batch.valid = row % 2 == 0 ? 4'b1111 : 4'b0111;
        for (int lane = 0; lane < 4; lane++) begin
          batch.dest[lane] = tile * ROWS + 30 * row + tile;
          batch.count[lane] = random_below(15);
        end
        batch.link[0] = 9;
        batch.link[1] = 9 + 64;
        batch.link[2] = 100 + row % 6;
        batch.link[3] = 20;
        scripted.push_back(batch);
      end
    while (scripted.size() != 0)
      @(negedge clk);
  endtask

  task automatic test_links();
    logic [127:0] links;
    fill_link_rows();
    wait_cycles(300);
    for (int change = 0; change < 24; change++) begin
      links = ring_link_up;
      links[9] = random_below(2);
      links[20] = random_below(2);
      links[9 + 64] = random_below(2);
      links[100 + random_below(6)] = random_below(2);
      set_link_up(links);
      ring_idle(random_below(7));
      // The core clock drifts against the ring, so every offset of a pass is met
      #(real'(random_below(1000)) * period_ns / 1000.0);
    end
    wait_config_synced();
    wait_cycles(2 * 256 * period);
    $display("links: %0d results, %0d configuration changes seen in results", board.results,
             board.config_switches);
    if (board.config_switches < 8)
      fail($sformatf("only %0d configuration changes were seen in results", board.config_switches));
  endtask

  // ------------------------------------------------------------------------
  // Limits: stage limit, count 15, links down, empty mask, ageing
  // ------------------------------------------------------------------------

  task automatic script_update(int dest, int link, int count);
    batch_t batch = empty_batch();
    batch.valid = 4'b0001;
    batch.dest[0] = dest;
    batch.link[0] = link;
    batch.count[0] = count;
    scripted.push_back(batch);
  endtask

  task automatic wait_reflected(int dest);
    int waited = 0;
    while (board.pending[dest].size() != 0 && waited < REFLECT_CYCLES + 256 * period) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic quiet_bus();
    while (scripted.size() != 0 || on_bus.valid != 0)
      @(negedge clk);
  endtask

  function automatic int slowest_sweep();
    int slowest = board.sweep_number[0];
    foreach (board.sweep_number[tile])
      if (board.sweep_number[tile] < slowest)
        slowest = board.sweep_number[tile];
    return slowest;
  endfunction

  task automatic test_limits();
    int dest;
    int expiring [$];
    int refreshed [$];
    int waited;

    // Stage limit 5 on an empty table, then counts 0 to 14
    set_control(control_word(5, 15, 8, 0));
    wait_config_synced();
    wait_cycles(64 * period);
    pick_hot_set();
    random_load = 80;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(500);
    drain(0);

    // Back to 14, with no count between 5 and 14 stored or queued
    set_control(control_word(14, 15, 8, 0));
    wait_config_synced();
    wait_cycles(64 * period);
    traffic = TRAFFIC_RANDOM;
    wait_cycles(400);
    traffic = TRAFFIC_IDLE;

    // Count 15 on the link that holds the minimum
    for (int index = 0; index < 8; index++) begin
      dest = random_below(DESTS);
      script_update(dest, 3, 1);
      script_update(dest, 70, 4);
      script_update(dest, 3, 15);
    end
    quiet_bus();

    // All links down for a sweep, then up again
    set_link_up('0);
    wait_config_synced();
    wait_cycles(256 * period + 64);
    set_link_up('1);

    // A lower stage limit clears stored counts above it. Lowering is safe
    // with updates still queued, because every later pass clears them too.
    set_control(control_word(3, 15, 8, 0));
    wait_config_synced();
    wait_cycles(256 * period + 64);

    // Ageing every second sweep. A core reset empties the table, and the
    // new age_shift reaches the core before sweep 1 starts.
    set_control(control_word(14, 1, 8, 0));
    wait_config_synced();
    pulse_core_reset(30.0);
    wait_ready(256 * period + 200);

    // Three rows in every tile. Falling counts in one batch make every
    // merged prefix visible. A row with a route on every link at one count
    // shows the age of every lane in its mask. The third row keeps link 20
    // at count 5 and gets fresh counts of 5 and 6 on link 21 through the
    // ageing sweeps, and the update passes that these make must not age
    // link 20. The rows of tile t are t modulo 8, so that ageing which
    // follows the row instead of the sweep shows in some tile.
    for (int tile = 0; tile < TILES; tile++) begin
      batch_t batch = empty_batch();
      dest = tile * ROWS + 192 + 8 * random_below(8) + tile;
      batch.valid = 4'b1111;
      for (int lane = 0; lane < 4; lane++) begin
        batch.dest[lane] = dest;
        batch.link[lane] = 10 + 30 * lane;
        batch.count[lane] = 12 - 3 * lane;
      end
      scripted.push_back(batch);
      expiring.push_back(dest);
      expiring.push_back(dest ^ 8'h20);
      refreshed.push_back(dest ^ 8'h10);
      script_update(dest ^ 8'h10, 20, 5);
    end
    for (int group = 0; group < LINKS / 4; group++)
      foreach (expiring[index])
        if (index % 2 == 1) begin
          batch_t batch = empty_batch();
          batch.valid = 4'b1111;
          for (int lane = 0; lane < 4; lane++) begin
            batch.dest[lane] = expiring[index];
            batch.link[lane] = 4 * group + lane;
            batch.count[lane] = 7;
          end
          scripted.push_back(batch);
        end
    quiet_bus();

    // Sweep 2 ages the entries with age_shift 1, sweep 3 with 0. With 3,
    // sweep 4 must not age them, and sweep 5 ages them again with 0, so
    // they expire in sweep 5. Each change is written just after every
    // tile has started a sweep, so it is in use long before that sweep
    // reaches rows 192 to 255, which hold every count.
    waited = 0;
    for (int sweep = 3; sweep <= 6; sweep++) begin
      while (slowest_sweep() < sweep && waited < 7 * 256 * period) begin
        @(negedge clk);
        waited++;
        if (waited % 240 == 0)
          foreach (refreshed[slot])
            script_update(refreshed[slot], 21, 5 + waited / 240 % 2);
      end
      if (sweep < 6)
        set_control(control_word(14, sweep == 4 ? 3 : 0, 8, 0));
    end
    if (slowest_sweep() < 6)
      fail($sformatf("the tiles reached only sweep %0d of the ageing test", slowest_sweep()));
    quiet_bus();
    foreach (expiring[index])
      if (board.stored_min(expiring[index]) != 15)
        fail($sformatf("destination %0d still holds a route after three ageing sweeps", expiring[index]));
    foreach (refreshed[index])
      if (board.count[refreshed[index]][20] != 15 || board.count[refreshed[index]][21] == 15)
        fail($sformatf("destination %0d: link 20 should have expired and link 21 not", refreshed[index]));
    $display("limits: %0d results, %0d with minimum 15", board.results, board.empty_results);
  endtask

  // ------------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // ------------------------------------------------------------------------

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status_before;
    logic [127:0] links;

    pick_hot_set();
    random_load = 70;
    links = ~128'h0 ^ (128'h1 << hot_link[0]) ^ (128'h1 << hot_link[1]);
    set_link_up(links);
    wait_config_synced();
    traffic = TRAFFIC_RANDOM;
    wait_cycles(600);

    // Core reset alone, with ring accesses during it and in the first ring
    // cycle after it. The write during the reset must reach the core after it.
    ring_read(STATUS, status_before);
    rst_n = 0;
    ring_read(STATUS, value);
    if (value != status_before)
      fail($sformatf("STATUS changed from %08h to %08h during a core reset", status_before, value));
    links[hot_link[2]] = ~links[hot_link[2]];
    set_link_up(links);
    #(real'(random_below(20)));
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    fork
      ring_read(LINK_UP0 + hot_link[2] / 32, value);
      begin
        #(ring_period_ns / 2.0);
        rst_n = 1;
      end
    join
    if (value != links[32 * (hot_link[2] / 32) +: 32])
      fail($sformatf("LINK_UP%0d reads %08h in the first ring cycle after a core reset, %08h was written",
                     hot_link[2] / 32, value, links[32 * (hot_link[2] / 32) +: 32]));
    wait_ready(256 * period + 200);
    wait_cycles(600);
    read_settled(STATUS, value);
    if (value[4:0] != 5'b10001)
      fail($sformatf("STATUS reads %08h after a core reset, expected table_ready and config_synced only", value));

    // Ring reset alone in mid-traffic, ending between the header and the
    // data words of a write. The cut write must have no effect.
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_strict = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    fork
      ring_frame(3, header_word(NODE, 1, 0, LINK_UP0), 16'h0000, 16'h0000);
      begin
        #(ring_period_ns);
        ring_rst_n = 1;
      end
    join
    ring_settle();
    ring_read(LINK_UP0, value);
    if (value != 32'hFFFF_FFFF)
      fail($sformatf("LINK_UP0 reads %08h after a ring reset and a cut write, expected the reset value", value));

    // A frame in the first ring cycle after a reset. It may be served or
    // dropped whole, and the next frame must be served.
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_strict = 0;
    ring_rst_n = 0;
    #(25.0);
    @(posedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_queue.push_back('{1'b1, header_word(NODE, 1, 0, LINK_UP0 + 1), 0});
    ring_queue.push_back('{1'b1, 16'h1234, 0});
    ring_queue.push_back('{1'b1, 16'h5678, 0});
    ring_queue.push_back('{1'b0, 16'h0, 0});
    #(ring_period_ns / 4.0);
    ring_rst_n = 1;
    ring_settle();
    ring_read(LINK_UP0 + 1, value);
    if (value != 32'hFFFF_FFFF && value != 32'h1234_5678)
      fail($sformatf("LINK_UP1 reads %08h after a frame at the end of a ring reset", value));
    if (value == 32'h1234_5678) begin
      ring_link_up[63:32] = value;
      board.add_version(ring_config(), $realtime - 20.0 * ring_period_ns, $realtime + config_deadline_ns);
    end
    ring_write(LINK_UP0 + 2, 32'hFFFF_0000);
    ring_read(LINK_UP0 + 2, value);
    if (value != 32'hFFFF_0000)
      fail("the first whole frame after a ring reset was not served");
    wait_config_synced();
    wait_cycles(400);
    traffic = TRAFFIC_IDLE;
    drain(0);
    read_settled(UPDATE_COUNT, value);
    if (value != 32'(accepted_since_reset))
      fail($sformatf("UPDATE_COUNT reads %0d, %0d updates were accepted since the core reset",
                     value, accepted_since_reset));
  endtask

  // ------------------------------------------------------------------------
  // Resets at their minimum length in every cycle of a transfer
  // ------------------------------------------------------------------------

  // Programs a link state, then resets at an offset from the write. After
  // the reset the core must hold the ring's configuration and the ring must
  // show fresh status.
  task automatic reset_during_transfer(int kind, int offset, real step);
    logic [127:0] links;
    logic [31:0]  value;
    int           dest;

    links = ring_link_up;
    links[offset % 32] = ~links[offset % 32];

    // A write that a ring reset cuts may still have reached the core.
    if (kind != 0)
      board.add_version('{ring_control, links}, $realtime, 1.0e12);
    fork
      set_link_up(links, 1);
      begin
        ring_idle(2);
        #(real'(offset) * (step * ring_period_ns + 0.37 * period_ns));
        if (kind != 1)
          rst_n = 0;
        if (kind != 0) begin
          ring_strict = 0;
          ring_rst_n = 0;
        end
        #(25.0);
        rst_n = 1;
        ring_rst_n = 1;
      end
    join
    ring_settle();
    if (kind != 0)
      set_link_up(links);
    wait_ready(256 * period + 200);
    wait_config_synced();

    // A route on the link whose state changed shows which state arrived
    dest = random_below(DESTS);
    script_update(dest, offset % 32, 1);
    script_update(dest, 100, 2);
    quiet_bus();
    wait_reflected(dest);
    if (kind != 1)
      ring_idle(8);
    ring_read(STATUS, value);
    if (value[4:0] != 5'b10001)
      fail($sformatf("STATUS reads %08h after reset kind %0d at offset %0d", value, kind, offset));
  endtask

  // The first reset of the run, from power-up, is already at minimum length.
  task automatic test_min_resets();
    pick_hot_set();
    random_load = 25;
    traffic = TRAFFIC_RANDOM;
    // Ring resets, which need no table initialisation, start in every ring
    // cycle of the transfer. Core resets and both together are spread wider.
    for (int offset = 0; offset < 8; offset++) begin
      reset_during_transfer(1, offset, 1.0);
      if (offset < 4)
        reset_during_transfer(0, offset, 2.0);
      if (offset == 2)
        reset_during_transfer(2, offset, 2.0);
    end
    traffic = TRAFFIC_IDLE;
    drain(0);
  endtask

  // ------------------------------------------------------------------------
  // Register ring access
  // ------------------------------------------------------------------------

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] written;
    int          index;
    int          unmapped [6] = '{8'h0B, 8'h0C, 8'h10, 8'h7F, 8'h80, 8'hFF};
    int          shares [9] = '{0, 1, 2, 3, 9, 15, 16, 17, 31};

    // Reset values
    ring_read(ID, value);
    ring_read(CONTROL, value);
    for (int word = 0; word < 4; word++)
      ring_read(LINK_UP0 + word, value);
    ring_read(BIST_CONTROL, value);
    read_settled(STATUS, value);
    if (value[4:0] != 5'b10001)
      fail($sformatf("STATUS reads %08h after reset", value));
    ring_read(BIST_FAIL_LO, value);
    if (value != 0)
      fail($sformatf("BIST_FAIL_LO reads %08h after reset", value));
    ring_read(BIST_FAIL_HI, value);
    if (value != 0)
      fail($sformatf("BIST_FAIL_HI reads %08h after reset", value));
    ring_read(UPDATE_COUNT, value);
    if (value != 0)
      fail($sformatf("UPDATE_COUNT reads %08h after reset", value));

    // Every writable register, and the clamp of sweep_share
    foreach (shares[slot]) begin
      written = random_word();
      written[12:8] = 5'(shares[slot]);
      written[7:4] = 4'hF;
      ring_write(CONTROL, written);
      ring_read(CONTROL, value);
    end
    for (int word = 0; word < 4; word++) begin
      ring_write(LINK_UP0 + word, random_word() | 32'h8000_0001);
      ring_read(LINK_UP0 + word, value);
    end

    // Read-only registers ignore writes
    ring_write(ID, 32'h0);
    ring_read(ID, value);
    ring_write(UPDATE_COUNT, 32'h1234_5678);
    ring_write(STATUS, 32'hFFFF_FFFF);
    read_settled(UPDATE_COUNT, value);
    if (value != 0)
      fail($sformatf("UPDATE_COUNT reads %08h after a write to it", value));
    ring_read(STATUS, value);
    if (value[4:0] != 5'b10001)
      fail($sformatf("STATUS reads %08h after a write to it", value));

    // Unmapped indices
    for (int slot = 0; slot < 6; slot++) begin
      index = unmapped[slot];
      ring_read(index, value);
      ring_write(index, random_word());
    end

    // Frames for other nodes, frames already done, reserved bit set
    for (int node = 1; node < 16; node += 4)
      if (node != NODE) begin
        ring_frame(3, header_word(4'(node), 1, 0, CONTROL), 16'h0000, 16'h0000);
        ring_frame(3, header_word(4'(node), 0, 0, LINK_UP0), 16'hABCD, 16'h1234);
      end
    ring_frame(3, header_word(NODE, 1, 1, CONTROL), 16'h0000, 16'h0000);
    ring_frame(3, header_word(NODE, 0, 1, ID), 16'h5555, 16'hAAAA);
    ring_frame(3, header_word(NODE, 0, 0, ID) | 16'h0100, 16'h0, 16'h0);
    ring_frame(3, header_word(NODE, 1, 0, LINK_UP0) | 16'h0100, 16'h1111, 16'h2222);

    // Short and long frames have no effect
    ring_frame(1, header_word(NODE, 1, 0, CONTROL));
    ring_frame(2, header_word(NODE, 1, 0, CONTROL), 16'h0000);
    ring_frame(4, header_word(NODE, 1, 0, CONTROL), 16'h0000, 16'h0003, 16'h0000);
    ring_frame(6, header_word(NODE, 1, 0, CONTROL), 16'h0000, 16'h0003,
               header_word(NODE, 1, 0, LINK_UP0), 16'h0000, 16'h0000);
    ring_frame(5, header_word(NODE, 0, 0, ID), 16'h0, 16'h0, 16'h0, 16'h0);
    ring_read(CONTROL, value);
    ring_read(LINK_UP0, value);

    // Back-to-back frames with one idle cycle between them
    for (int frame = 0; frame < 8; frame++) begin
      ring_queue.push_back('{1'b1, header_word(NODE, frame % 2, 0, LINK_UP0 + frame % 4), 0});
      ring_queue.push_back('{1'b1, 16'(random_word()), 0});
      ring_queue.push_back('{1'b1, 16'(random_word()), 0});
      ring_queue.push_back('{1'b0, 16'h0, 0});
    end
    ring_idle(40);

    // Update count under traffic
    pick_hot_set();
    random_load = 50;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(400);
    traffic = TRAFFIC_IDLE;
    quiet_bus();
    read_settled(UPDATE_COUNT, value);
    if (value != 32'(accepted_since_reset))
      fail($sformatf("UPDATE_COUNT reads %0d, %0d updates were accepted", value, accepted_since_reset));
  endtask

  // ------------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------------

  task automatic wait_bist_done(int limit_us, output logic [31:0] status);
    real started = $realtime;
    do begin
      ring_idle(10);
      ring_read(STATUS, status);
    end while (!status[2] && $realtime - started < limit_us * 1000.0);
  endtask

  task automatic check_bist_result(logic [47:0] expected);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    ring_read(STATUS, status);
    ring_read(BIST_FAIL_LO, low);
    ring_read(BIST_FAIL_HI, high);
    if (!status[2] || status[1])
      fail($sformatf("STATUS reads %08h when BIST should be done", status));
    if (status[3] != (expected != 0))
      fail($sformatf("STATUS.bist_fail is %b, expected %b", status[3], expected != 0));
    if ({high[15:0], low} != expected || high[31:16] != 0)
      fail($sformatf("BIST fail bits %012h, expected %012h", {high[15:0], low}, expected));
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;

    // A start with test_mbist low is ignored, then and on entry to BIST mode
    pick_hot_set();
    random_load = 40;
    traffic = TRAFFIC_RANDOM;
    ring_write(BIST_CONTROL, 32'h1);
    read_settled(STATUS, status);
    if (status[2:1] != 0)
      fail($sformatf("STATUS reads %08h after a BIST start with test_mbist low", status));
    test_mbist = 1;
    read_settled(STATUS, status);
    if (status[2:1] != 0)
      fail($sformatf("STATUS reads %08h on entry to BIST mode, before a start", status));

    // Full BIST, with updates offered all along
    ring_write(BIST_CONTROL, 32'h1);
    wait_bist_done(12, status);
    check_bist_result(expect_bist_fail);
    if (expect_bist_fail != 0 && $realtime > fault_until_ns)
      fail($sformatf("the stuck cells recovered at %0.1f ns, before the first BIST ended", fault_until_ns));
    $display("bist: first BIST done at %0.1f ns", $realtime);

    // A core reset clears the BIST state
    pulse_core_reset(30.0);
    read_settled(BIST_FAIL_LO, low);
    ring_read(BIST_FAIL_HI, high);
    if (low != 0 || high != 0)
      fail($sformatf("BIST fail bits read %08h %08h after a core reset", high, low));
    ring_read(STATUS, status);
    if (status[3:1] != 0)
      fail($sformatf("STATUS reads %08h after a core reset", status));

    // Once the other cells have recovered, a second BIST must report
    // exactly the SRAMs whose cells are still stuck.
    if (expect_bist_fail != 0) begin
      if ($realtime < fault_until_ns)
        #(fault_until_ns - $realtime);
      ring_write(BIST_CONTROL, 32'h1);
      wait_bist_done(12, status);
      check_bist_result(expect_bist_fail_late);
      if (expect_bist_fail_late != 0 && $realtime > fault_late_until_ns)
        fail($sformatf("the late stuck cells recovered at %0.1f ns, before the second BIST ended",
                       fault_late_until_ns));
      $display("bist: second BIST done at %0.1f ns", $realtime);
    end

    // With every cell sound again, a start clears the fail bits, and
    // test_mbist falling stops the BIST without setting bist_done.
    if ($realtime < fault_until_ns)
      #(fault_until_ns - $realtime);
    if (expect_bist_fail_late != 0 && $realtime < fault_late_until_ns)
      #(fault_late_until_ns - $realtime);
    ring_write(BIST_CONTROL, 32'h1);
    read_settled(STATUS, status);
    if (status[3:1] != 3'b001)
      fail($sformatf("STATUS reads %08h while a BIST runs on sound SRAMs", status));
    ring_read(BIST_FAIL_LO, low);
    ring_read(BIST_FAIL_HI, high);
    if (low != 0 || high != 0)
      fail($sformatf("BIST fail bits read %08h %08h after a new start", high, low));
    test_mbist = 0;
    read_settled(STATUS, status);
    if (status[3:1] != 0)
      fail($sformatf("STATUS reads %08h after BIST was stopped", status));
    wait_ready(256 * period + 200);
    wait_cycles(64);
    if ($test$plusargs("stop_window"))
      bist_stop_window();
  endtask

  // ------------------------------------------------------------------------
  // Memory BIST stopped by test_mbist
  // ------------------------------------------------------------------------

  // A stop is given as the number of edges from the edge at which the
  // controller takes the start to the edge at which its mode register takes
  // test_mbist low. The controller issues one command at each of them, and
  // sets bist_done 16 edges after the last of the 5,120 commands.
  localparam int BACKGROUND_COMMANDS = 2560;
  localparam int BIST_COMMANDS       = 2 * BACKGROUND_COMMANDS;
  localparam int DONE_EDGES          = BIST_COMMANDS + 16;
  localparam int STOP_GROUPS         = 6;

  // test_mbist passes two synchronizer flops before the mode register
  localparam int MODE_EDGES          = 3;

  int     element_first [6] = '{0, 256, 768, 1280, 1792, 2304};
  longint bist_start_edge;

  // Last command issued before a stop
  function automatic string march_place(int edges);
    int    command = edges - 1;
    int    offset = command % BACKGROUND_COMMANDS;
    string background = command < BACKGROUND_COMMANDS ? "solid" : "checkerboard";
    int    element;
    int    position;
    string operation;
    if (command >= BIST_COMMANDS)
      return $sformatf("drain edge %0d of %0d", edges - BIST_COMMANDS, DONE_EDGES - BIST_COMMANDS);
    if (offset < element_first[1])
      return $sformatf("%s M0 w0 of address %0d", background, offset);
    if (offset >= element_first[5])
      return $sformatf("%s M5 r0 of address %0d", background, offset - element_first[5]);
    element = (offset - element_first[1]) / 512 + 1;
    position = (offset - element_first[1]) % 512 / 2;
    if (offset % 2 == 0)
      operation = element % 2 == 1 ? "r0" : "r1";
    else
      operation = element % 2 == 1 ? "w1" : "w0";
    return $sformatf("%s M%0d %s of address %0d", background, element, operation,
                     element >= 3 ? 255 - position : position);
  endfunction

  // The frame is sent from a ring edge chosen so that the request it raises,
  // six ring edges later, falls in the middle half of a core cycle. The
  // core's synchronizer takes it at the next core edge and the controller
  // starts three edges after that, so the bench knows the start edge from
  // the ports alone. Core edge p falls at (p - 0.5) periods.
  task automatic start_bist_at_known_edge();
    real    request_ns;
    real    core_edges;
    real    phase;
    longint request_edge;
    do begin
      @(posedge ring_clk);
      request_ns = $realtime + 6.0 * ring_period_ns;
      core_edges = (request_ns - period_ns / 2.0) / period_ns;
      phase = core_edges - $floor(core_edges);
    end while (phase < 0.25 || phase > 0.75);
    request_edge = longint'($floor(core_edges)) + 2;
    bist_start_edge = request_edge + 3;
    ring_write(BIST_CONTROL, 32'h1);
  endtask

  // test_mbist falls half a cycle before the edge at which the first
  // synchronizer flop takes it, two edges ahead of the mode register
  task automatic stop_bist(int edges);
    longint last_high = bist_start_edge + edges - MODE_EDGES;
    if (cycle >= last_high)
      fail($sformatf("a stop at edge %0d of BIST was asked for at edge %0d", edges, cycle - bist_start_edge));
    while (cycle < last_high)
      @(negedge clk);
    test_mbist = 0;
  endtask

  task automatic check_bist_state(string when, logic [31:0] status_expected, logic [47:0] bits_expected);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    read_settled(STATUS, status);
    ring_read(BIST_FAIL_LO, low);
    ring_read(BIST_FAIL_HI, high);
    if (status !== status_expected)
      fail($sformatf("%s: STATUS reads %08h, expected %08h", when, status, status_expected));
    if ({high[15:0], low} !== bits_expected || high[31:16] !== 16'h0)
      fail($sformatf("%s: fail bits %012h, expected %012h", when, {high[15:0], low}, bits_expected));
    $display("bist_stop: %s: STATUS %08h, fail bits %012h", when, status, {high[15:0], low});
  endtask

  // A stop, its checks, and a whole BIST that must pass after it. The whole
  // BIST is stopped at the edge that sets bist_done, so it also shows that
  // the bench's start edge is not early.
  task automatic bist_stop_case(int edges, logic [47:0] expected);
    string when = $sformatf("stop after %s", march_place(edges));

    test_mbist = 1;
    start_bist_at_known_edge();
    stop_bist(edges);
    check_bist_state(when, expected != 0 ? 32'h09 : 32'h01, expected);
    test_mbist = 1;

    // Fail bits hold in BIST mode until the next start
    if (expected != 0) begin
      check_bist_state({when, ", back in BIST mode"}, 32'h09, expected);
      if ($realtime > fault_until_ns)
        fail($sformatf("the stuck cell recovered at %0.1f ns, before the stopped BIST was read", fault_until_ns));
      else
        #(fault_until_ns - $realtime);
    end

    start_bist_at_known_edge();
    stop_bist(DONE_EDGES);
    check_bist_state({"whole BIST following the ", when}, 32'h05, '0);
  endtask

  // Stops by group: in groups 1 to 3 the solid background, in 4 to 6 the
  // checkerboard, two elements a group. In each element one stop falls
  // right after a read and one right after a write, or after two adjacent
  // writes in M0 and reads in M5. Group 1 adds the stops whose last two
  // commands hold the first read of M2, and group 2 one in the last drain
  // edge before bist_done, which shows that the start edge is not late.
  function automatic void bist_stop_plan(output int edges [$], output int groups [$]);
    int first;
    int position;
    edges.delete();
    groups.delete();
    for (int background = 0; background < 2; background++)
      for (int element = 0; element < 6; element++) begin
        first = background * BACKGROUND_COMMANDS + element_first[element];
        position = 40 + 20 * element;
        if (element == 0 || element == 5)
          first += position;
        else
          first += 2 * position;
        edges.push_back(first + 1);
        edges.push_back(first + 2);
        groups.push_back(1 + 3 * background + element / 2);
        groups.push_back(1 + 3 * background + element / 2);
      end
    edges.push_back(element_first[2] + 1);
    edges.push_back(element_first[2] + 2);
    edges.push_back(DONE_EDGES - 1);
    groups.push_back(1);
    groups.push_back(1);
    groups.push_back(2);
  endfunction

  // The two stops at the change from M1 to M2 of the solid background,
  // which the BIST run takes with +stop_window
  task automatic bist_stop_window();
    bist_stop_case(element_first[2] + 1, '0);
    bist_stop_case(element_first[2] + 2, '0);
    $display("bist_stop: 2 stops at the change from M1 to M2, each followed by a whole BIST");
    wait_ready(256 * period + 200);
    wait_cycles(64);
  endtask

  // +stop_group=N runs group N alone, and no group runs them all. With
  // +expect_bist_fail the run begins with a stop in M2 of the solid
  // background, long after M1 has read the stuck cell.
  task automatic test_bist_stop();
    int group = 0;
    int edges [$];
    int groups [$];
    int stops = 0;

    void'($value$plusargs("stop_group=%d", group));
    if (group < 0 || group > STOP_GROUPS)
      fail($sformatf("+stop_group=%0d, expected 1 to %0d", group, STOP_GROUPS));
    pick_hot_set();
    random_load = 40;
    traffic = TRAFFIC_RANDOM;

    if (expect_bist_fail != 0) begin
      bist_stop_case(element_first[2] + 2 * 100 + 1, expect_bist_fail);
      stops++;
    end
    bist_stop_plan(edges, groups);
    foreach (edges[index])
      if (group == 0 || groups[index] == group) begin
        bist_stop_case(edges[index], '0);
        stops++;
      end
    $display("bist_stop: %0d stops, each followed by a whole BIST", stops);

    wait_ready(256 * period + 200);
    wait_cycles(64);
  endtask

  // ------------------------------------------------------------------------
  // Short test_mbist pulses
  // ------------------------------------------------------------------------

  localparam int PULSE_TILE    = 5;
  localparam int PULSE_ROWS    = 32;
  localparam int PULSE_PHASES  = 4;
  localparam int PULSE_BATCHES = 40;

  bit     dest_taken [DESTS];
  batch_t pulse_follow [$];

  // A row with no update since the table was initialised
  function automatic int fresh_dest(int tile);
    int dest;
    do
      dest = tile * ROWS + random_below(ROWS);
    while (dest_taken[dest] || board.blind(dest));
    dest_taken[dest] = 1;
    return dest;
  endfunction

  // One update to a fresh row sets its minimum and mask, so its loss shows.
  // Count 15 leaves the row as initialised, for updates whose fate is open.
  function automatic batch_t with_fresh_update(batch_t batch, int lane, int tile, bit unreachable);
    batch.valid[lane] = 1'b1;
    batch.dest[lane] = fresh_dest(tile);
    batch.link[lane] = random_below(LINKS);
    batch.count[lane] = unreachable ? 15 : random_below(15);
    return batch;
  endfunction

  function automatic void forget_rows();
    foreach (dest_taken[dest])
      dest_taken[dest] = 0;
  endfunction

  // Takes every lane off the bus a quarter cycle after the falling edge,
  // once the driver has booked what the last rising edge took.
  task automatic withdraw_bus();
    #(period_ns / 4.0);
    traffic = TRAFFIC_IDLE;
    scripted.delete();
    on_bus = empty_batch();
    drive_batch(on_bus);
  endtask

  // test_mbist is high at the next edges rising edges of clk. The batches
  // in pulse_follow go on the bus for the edge after the first of them.
  task automatic pulse_mbist(int edges);
    @(negedge clk);
    test_mbist = 1;
    #(period_ns / 4.0);
    foreach (pulse_follow[index])
      scripted.push_back(pulse_follow[index]);
    pulse_follow.delete();
    repeat (edges) @(negedge clk);
    test_mbist = 0;
  endtask

  // Waits until the bus has taken every batch, and counts the cycles with
  // upd_ready low. The batches left are withdrawn after a limit, because a
  // wrong free-entry count can close upd_ready for good.
  task automatic send_batches(string what, output int low_ready);
    int limit = 2 * 256 * period + REFLECT_CYCLES;
    int waited = 0;
    low_ready = 0;
    while ((scripted.size() != 0 || on_bus.valid != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
      if (upd_ready !== 1'b1)
        low_ready++;
    end
    if (scripted.size() != 0 || on_bus.valid != 0) begin
      fail($sformatf("%s: upd_ready left %0d batches waiting for %0d cycles", what, scripted.size() + 1, limit));
      withdraw_bus();
    end
  endtask

  // Waits until every update taken shows in a result, and names those
  // that do not. An update that changes no result is merged in the model
  // only by the first result for its row 200 cycles after it was taken,
  // which can be a whole sweep later.
  task automatic settle_updates();
    int waited = 0;
    while (board.pending_total() != 0 && waited < REFLECT_CYCLES + 256 * period + 64) begin
      @(negedge clk);
      waited++;
    end
    board.check_drained(cycle);
  endtask

  task automatic idle_block();
    traffic = TRAFFIC_IDLE;
    quiet_bus();
    if (board.pending_total() != 0)
      drain(0);
    wait_cycles(32);
  endtask

  // Returns a quarter cycle after the falling edge that follows the first
  // batch of a run that the bus takes.
  task automatic wait_run_start(int limit);
    int waited = 0;
    do begin
      @(negedge clk);
      #(period_ns / 4.0);
      waited++;
    end while (!(taken_cycle == cycle && taken_before != cycle - 1) && waited < limit);
  endtask

  // Case A: every lane updates one entry of tile 5, so the tile returns up
  // to four credits a cycle when the pulse comes. The first pulse edge
  // falls 2 to 5 edges after the first batch of a run that the bus takes,
  // as phase gives, because the credits in flight follow that run. Once
  // the tables are initialised, fresh rows of the tile on every lane
  // overfill its queue unless upd_ready closes in time.
  task automatic pulse_case_a(int edges, int phase);
    batch_t batch;
    int     low_ready = 0;

    forget_rows();
    entry_dest = fresh_dest(PULSE_TILE);
    entry_link = random_below(LINKS);
    traffic = TRAFFIC_ONE_ENTRY;
    wait_cycles(24);
    wait_run_start(64);
    wait_cycles(phase);

    pulse_mbist(edges);
    withdraw_bus();
    wait_ready(256 * period + 200);

    // The burst waits for the rest of the tile's 24 credits, so that the
    // queue is empty and the top's count is at its highest.
    wait_cycles(16);
    for (int slot = 0; slot < PULSE_ROWS / 4; slot++) begin
      batch = empty_batch();
      for (int lane = 0; lane < 4; lane++)
        batch = with_fresh_update(batch, lane, PULSE_TILE, 0);
      scripted.push_back(batch);
    end
    send_batches($sformatf("case A, pulse of %0d edges", edges), low_ready);
    if (low_ready == 0)
      fail($sformatf("no back-pressure with %0d fresh rows of tile %0d after a pulse of %0d edges",
                     PULSE_ROWS, PULSE_TILE, edges));
  endtask

  // Case B: the block is idle, and from the edge after the pulse the lanes
  // carry one update for each of tiles 0 to 3, then one for each of tiles
  // 4 to 7, in turn. The first two batches can be taken in the
  // synchronizer's slack, so they carry count 15.
  task automatic pulse_case_b(int edges);
    batch_t batch;
    int     low_ready;

    idle_block();
    forget_rows();
    for (int round = 0; round < PULSE_BATCHES; round++)
      for (int half = 0; half < 2; half++) begin
        batch = empty_batch();
        for (int lane = 0; lane < 4; lane++)
          batch = with_fresh_update(batch, lane, 4 * half + lane, round == 0);
        pulse_follow.push_back(batch);
      end
    pulse_mbist(edges);
    send_batches($sformatf("case B, pulse of %0d edges", edges), low_ready);
  endtask

  // Fresh rows of random tiles, once the case's own updates have shown
  task automatic pulse_recovery();
    batch_t batch;
    int     low_ready;

    settle_updates();
    for (int slot = 0; slot < 8; slot++) begin
      batch = empty_batch();
      for (int lane = 0; lane < 4; lane++)
        batch = with_fresh_update(batch, lane, random_below(TILES), 0);
      scripted.push_back(batch);
    end
    send_batches("recovery", low_ready);
    settle_updates();
  endtask

  // +pulse_case=A or B and +pulse_edges=1 to 3 pick one pulse. Without
  // them every length of each case runs in turn.
  task automatic test_mbist_pulse();
    string cases = "AB";
    int    edges = 0;
    int    shortest;
    int    longest;
    int    errors_before;

    void'($value$plusargs("pulse_case=%s", cases));
    void'($value$plusargs("pulse_edges=%d", edges));
    if (cases != "A" && cases != "B" && cases != "AB") begin
      fail($sformatf("+pulse_case=%s, expected A or B", cases));
      return;
    end
    if (edges < 0 || edges > 3) begin
      fail($sformatf("+pulse_edges=%0d, expected 1 to 3", edges));
      return;
    end
    shortest = edges == 0 ? 1 : edges;
    longest = edges == 0 ? 3 : edges;

    idle_block();
    for (int index = 0; index < cases.len(); index++)
      for (int length = shortest; length <= longest; length++)
        for (int phase = 0; phase < (cases[index] == "A" ? PULSE_PHASES : 1); phase++) begin
          errors_before = total_errors();
          if (cases[index] == "A")
            pulse_case_a(length, phase);
          else
            pulse_case_b(length);
          pulse_recovery();
          $display("mbist_pulse: case %s, pulse of %0d edges, phase %0d: %0d errors, done at cycle %0d",
                   cases.substr(index, index), length, phase, total_errors() - errors_before, cycle);
        end
  endtask

endmodule
