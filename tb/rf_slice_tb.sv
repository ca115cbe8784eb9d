// ----------------------------------------------------------------------
// rf_slice_tb.sv               Self-checking testbench of rf_slice
// ----------------------------------------------------------------------

module rf_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mudlark_rf_model_pkg::*;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         issue_valid;
  logic [63:0]  issue_op;
  logic         issue_credit;
  logic         opnd_valid;
  logic [63:0]  opnd_op;
  logic [767:0] opnd_data;
  logic         wb_valid;
  logic [3:0]   wb_warp;
  logic [4:0]   wb_reg;
  logic [255:0] wb_data;
  logic [3:0]   wb_reserve;
  logic         cfg_steal_en;
  logic         evt_conflict;
  logic         evt_steal;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rf_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue_valid),
    .issue_op     (issue_op),
    .issue_credit (issue_credit),
    .opnd_valid   (opnd_valid),
    .opnd_op      (opnd_op),
    .opnd_data    (opnd_data),
    .wb_valid     (wb_valid),
    .wb_warp      (wb_warp),
    .wb_reg       (wb_reg),
    .wb_data      (wb_data),
    .wb_reserve   (wb_reserve),
    .cfg_steal_en (cfg_steal_en),
    .evt_conflict (evt_conflict),
    .evt_steal    (evt_steal),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ====================================================================
  // Run settings
  // ====================================================================

  localparam int EDGE_LIMIT    = 20000;
  localparam int ERROR_LIMIT   = 20;
  localparam int SILENCE_LIMIT = 200;
  localparam int DRAIN_LIMIT   = 400;
  localparam int RESET_WINDOW  = 4;

  // Latencies from the slice's issue sample to opnd_valid
  localparam int LATENCY_FREE    = 5;
  localparam int LATENCY_BLOCKED = 6;

  typedef enum int {CASE_HEAD, CASE_OLDER, CASE_NO_STEAL} own_case_t;

  string  test_name;
  int     seed;
  real    period_ns;

  random_source    random;
  register_file    registers;
  slice_scoreboard board;
  slice_timing     timing;

  int     errors;
  longint edge_number;
  int     issued;
  int     credits;
  bit     armed;
  bit     in_reset;
  int     reset_edges;
  longint last_dispatch_edge;

  longint allocation_cycle [$];
  longint credit_due       [$];
  bit     expect_conflict;
  bit     expect_steal;

  longint written_edge     [$];
  int     written_warp     [$];
  int     written_register [$];

  int     expected_latency [int];
  string  expected_case    [int];

  longint exact_dispatches;
  longint conflicts_seen;
  longint steals_seen;
  longint credits_seen;
  int     directed_cases;
  int     resets_done;

  logic [63:0]  held_op;
  logic [767:0] held_data;
  bit           hold_armed = 0;

  // ====================================================================
  // Clock and watchdog
  // ====================================================================

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    if (edge_number > EDGE_LIMIT) begin
      $display("BENCH FAIL %s: watchdog, %0d edges without an end", test_name, edge_number);
      $finish;
    end
  end

  // ====================================================================
  // Reporting
  // ====================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d (%0t): %s", edge_number, $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    $display("%s: %0d operations dispatched, %0d at the edge the slice model gives", test_name,
             board.dispatched, exact_dispatches);
    $display("%s: %0d conflict cycles, %0d steal cycles, %0d credits, %0d directed cases, %0d resets",
             test_name, conflicts_seen, steals_seen, credits_seen, directed_cases, resets_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // ====================================================================
  // Checks after each edge
  // ====================================================================

  function automatic void check_known();
    if ($isunknown({opnd_valid, issue_credit, evt_conflict, evt_steal}))
      fail($sformatf("control output unknown: opnd_valid %b issue_credit %b evt_conflict %b evt_steal %b",
                     opnd_valid, issue_credit, evt_conflict, evt_steal));
  endfunction

  // The model numbers its cycles by the top's operand register, one edge
  // after the slice's dispatch register, so it is stepped with the slice's
  // edge number minus one and its edges read as the slice's own.
  function automatic void check_dispatch(longint seen);
    pending_operation entry = null;
    string            problem;
    bit               matched;

    if (opnd_valid === 1'b1) begin
      problem = board.dispatch(opnd_op, opnd_data, 0, entry);
      if (problem != "")
        fail(problem);
    end
    if (opnd_valid === 1'b1 || board.outstanding() == 0)
      last_dispatch_edge = seen;

    problem = timing.observe(seen, entry == null ? -1 : entry.serial, matched);
    if (problem != "")
      fail({"slice model: ", problem});
    exact_dispatches += matched;

    if (entry != null && expected_latency.exists(entry.serial)) begin
      int latency = int'(seen - entry.accept_edge);
      if (latency != expected_latency[entry.serial])
        fail($sformatf("%s: serial %0d dispatched %0d edges after its issue sample, expected %0d",
                       expected_case[entry.serial], entry.serial, latency, expected_latency[entry.serial]));
      expected_latency.delete(entry.serial);
      expected_case.delete(entry.serial);
    end

    if (board.outstanding() > 0 && seen - last_dispatch_edge > SILENCE_LIMIT) begin
      $display("BENCH FAIL %s: no dispatch for %0d edges with %0d operations in flight", test_name,
               SILENCE_LIMIT, board.outstanding());
      $finish;
    end
  endfunction

  function automatic void check_events();
    if (evt_conflict !== expect_conflict)
      fail($sformatf("evt_conflict is %b, the slice model gives %b", evt_conflict, expect_conflict));
    if (evt_steal !== expect_steal)
      fail($sformatf("evt_steal is %b, the slice model gives %b", evt_steal, expect_steal));
    conflicts_seen += evt_conflict === 1'b1;
    steals_seen    += evt_steal === 1'b1;
  endfunction

  // A pulse must come at the first or second edge after the allocation
  // cycle, because the top counts it two edges later and must have counted
  // it by the fourth.
  function automatic void check_credit(longint seen);
    if (issue_credit === 1'b1) begin
      credits_seen++;
      if (allocation_cycle.size() > 0 && allocation_cycle[0] < seen) begin
        void'(allocation_cycle.pop_front());
        credit_due.push_back(seen + 1);
      end else begin
        fail("issue_credit pulsed with no allocation to return");
      end
    end
    if (allocation_cycle.size() > 0 && allocation_cycle[0] < seen - 1) begin
      fail($sformatf("no issue_credit pulse for the allocation in cycle %0d", allocation_cycle[0]));
      void'(allocation_cycle.pop_front());
    end
    while (credit_due.size() > 0 && credit_due[0] <= seen) begin
      void'(credit_due.pop_front());
      credits++;
    end
  endfunction

  // ====================================================================
  // Inputs sampled at each edge
  // ====================================================================

  function automatic bit [BANKS-1:0] take_writeback(longint seen);
    bit [BANKS-1:0] reserve = wb_reserve;

    while (written_edge.size() > 0 && written_edge[0] < seen - 2 * RESET_WINDOW) begin
      void'(written_edge.pop_front());
      void'(written_warp.pop_front());
      void'(written_register.pop_front());
    end

    if (wb_valid === 1'b1) begin
      int warp            = int'(wb_warp);
      int register_number = int'(wb_reg);
      registers.write(0, warp, register_number, wb_data);
      board.writeback(warp, register_number, wb_data);
      reserve[bank_of(warp, register_number)] = 1'b1;
      written_edge.push_back(seen);
      written_warp.push_back(warp);
      written_register.push_back(register_number);
    end
    return reserve;
  endfunction

  function automatic void take_issue(longint seen);
    if (issue_valid !== 1'b1)
      return;
    issued++;
    board.accept(issue_op, issued, seen, 0, registers);
    timing.arrive(issue_op, issued, seen - 1);
  endfunction

  // A writeback sampled just before the reset may be lost, so its row is
  // left unchecked until it is written again
  function automatic void start_reset(longint seen);
    foreach (written_edge[index])
      if (written_edge[index] >= seen - RESET_WINDOW)
        registers.forget(0, written_warp[index], written_register[index]);
    board.clear();
    timing.reset();
    allocation_cycle.delete();
    credit_due.delete();
    expected_latency.delete();
    expected_case.delete();
    credits = QUEUE_DEPTH;
  endfunction

  // Outside a core reset the dispatch register loads only at a dispatch,
  // so the outputs must hold at every edge without one
  function automatic void check_hold();
    if (armed && hold_armed && opnd_valid === 1'b0 && {opnd_op, opnd_data} !== {held_op, held_data})
      fail($sformatf("opnd_op or opnd_data changed while opnd_valid is low: op %h, was %h", opnd_op, held_op));
    held_op    = opnd_op;
    held_data  = opnd_data;
    hold_armed = rst_n === 1'b1;
  endfunction

  function automatic void check_edge();
    longint         seen    = edge_number;
    bit [BANKS-1:0] reserve = '0;
    longint         allocations_before;
    longint         conflicts_before;
    longint         steals_before;

    if (armed) begin
      check_known();
      check_dispatch(seen);
      check_events();
      check_credit(seen);
    end

    check_hold();

    if (rst_n !== 1'b1) begin
      if (!in_reset)
        start_reset(seen);
      in_reset = 1;
      reset_edges++;
      if (reset_edges >= 2)
        armed = 1;
    end else begin
      in_reset    = 0;
      reset_edges = 0;
      reserve     = take_writeback(seen);
      take_issue(seen);
    end

    if (cfg_steal_en !== timing.steal_enable)
      timing.schedule_switch(seen - 1, cfg_steal_en === 1'b1);

    allocations_before = timing.allocations;
    conflicts_before   = timing.conflict_cycles;
    steals_before      = timing.steal_cycles;
    timing.step(seen - 1, in_reset ? '0 : reserve);
    if (timing.allocations != allocations_before)
      allocation_cycle.push_back(seen);
    expect_conflict = timing.conflict_cycles != conflicts_before;
    expect_steal    = timing.steal_cycles != steals_before;
  endfunction

  task automatic cycle();
    @(posedge clk);
    edge_number++;
    @(negedge clk);
    check_edge();
  endtask

  // ====================================================================
  // Stimulus
  // ====================================================================

  function automatic void drive_idle();
    issue_valid = 1'b0;
    wb_valid    = 1'b0;
    wb_reserve  = '0;
  endfunction

  function automatic void offer_issue(op_t op);
    issue_valid = 1'b1;
    issue_op    = op;
    credits--;
  endfunction

  function automatic void offer_writeback(int warp, int register_number, row_t data, bit [BANKS-1:0] reserve);
    wb_valid   = 1'b1;
    wb_warp    = 4'(warp);
    wb_reg     = 5'(register_number);
    wb_data    = data;
    wb_reserve = reserve;
  endfunction

  function automatic op_t random_op(int warps);
    int          warp  = random.below(warps);
    int          style = random.below(10);
    int          first = random.below(BANKS);
    int          numbers [SOURCES];
    bit          valid   [SOURCES];
    logic [41:0] lane    = 42'(random.next());

    for (int slot = 0; slot < SOURCES; slot++) begin
      valid[slot] = random.chance(85);
      if (style < 5)
        numbers[slot] = register_in_bank(warp, (first + slot) % BANKS, random.below(8));
      else if (style < 7)
        numbers[slot] = random.below(REGISTERS);
      else if (style == 7)
        numbers[slot] = slot == 0 ? random.below(REGISTERS) : numbers[random.below(slot)];
      else if (style == 8)
        numbers[slot] = register_in_bank(warp, first, random.below(8));
      else begin
        numbers[slot] = random.below(REGISTERS);
        valid[slot]   = 1'b0;
      end
    end
    return make_op(warp, numbers, valid, lane);
  endfunction

  function automatic op_t single_source_op(int warp, int register_number);
    int numbers [SOURCES] = '{register_number, 0, 0};
    bit valid   [SOURCES] = '{1'b1, 1'b0, 1'b0};
    return make_op(warp, numbers, valid, 42'(random.next()));
  endfunction

  function automatic bit [BANKS-1:0] reserve_without(int bank);
    bit [BANKS-1:0] reserve = 4'(random.below(16));
    reserve[bank] = 1'b0;
    return reserve;
  endfunction

  task automatic drain(string where);
    int waited = 0;
    drive_idle();
    while (board.outstanding() > 0 || !timing.idle() || allocation_cycle.size() > 0
           || credits != QUEUE_DEPTH) begin
      cycle();
      if (++waited > DRAIN_LIMIT) begin
        fail($sformatf("%s: %0d operations still in flight after %0d edges", where, board.outstanding(), waited));
        return;
      end
    end
    repeat (2)
      cycle();
  endtask

  task automatic power_on();
    rst_n        = 1'b0;
    cfg_steal_en = timing.steal_enable;
    scan_en      = 1'b0;
    scan_in      = '0;
    issue_op     = '0;
    wb_warp      = '0;
    wb_reg       = '0;
    wb_data      = '0;
    drive_idle();
    repeat (6)
      cycle();
    rst_n = 1'b1;
    repeat (4)
      cycle();
  endtask

  // Every row is written once, so every later read is checked
  task automatic preload();
    for (int warp = 0; warp < WARPS; warp++)
      for (int register_number = 0; register_number < REGISTERS; register_number++) begin
        bit [BANKS-1:0] reserve = '0;
        reserve[bank_of(warp, register_number)] = 1'b1;
        drive_idle();
        offer_writeback(warp, register_number, random.row(), reserve);
        cycle();
      end
    drive_idle();
    cycle();
  endtask

  task automatic core_reset();
    drive_idle();
    rst_n = 1'b0;
    repeat (2 + random.below(5))
      cycle();
    rst_n = 1'b1;
    repeat (4)
      cycle();
    resets_done++;
  endtask

  // With free_reserve clear, wb_reserve names the slice's own writeback
  // bank as the top does, plus the banks of other ports now and then
  task automatic random_traffic(int phases, bit free_reserve, bit with_resets);
    int issue_choices [4] = '{15, 50, 90, 100};
    int wb_choices    [4] = '{0, 25, 60, 100};
    int warp_choices  [3] = '{1, 2, WARPS};

    repeat (phases) begin
      int length        = 60 + random.below(140);
      int issue_percent = issue_choices[random.below(4)];
      int wb_percent    = wb_choices[random.below(4)];
      int warps         = warp_choices[random.below(3)];
      int reset_at      = with_resets && random.chance(50) ? random.below(length) : -1;

      for (int step = 0; step < length; step++) begin
        drive_idle();
        if (step == reset_at) begin
          core_reset();
          continue;
        end
        if (credits > 0 && random.chance(issue_percent))
          offer_issue(random_op(warps));
        if (random.chance(wb_percent)) begin
          int             warp            = random.below(warps);
          int             register_number = random.below(REGISTERS);
          bit [BANKS-1:0] reserve         = '0;
          if (free_reserve)
            reserve = 4'(random.below(16));
          else begin
            if (random.chance(20))
              reserve = 4'(random.below(16));
            reserve[bank_of(warp, register_number)] = 1'b1;
          end
          offer_writeback(warp, register_number, random.row(), reserve);
        end else if (random.chance(15)) begin
          wb_reserve = 4'(random.below(16));
        end
        cycle();
      end
    end
  endtask

  task automatic switch_steal(bit value);
    drain("before a change of cfg_steal_en");
    cfg_steal_en = value;
    repeat (3)
      cycle();
  endtask

  // ====================================================================
  // Own writeback missing from wb_reserve
  // ====================================================================

  // The slice's own writeback targets a bank that wb_reserve leaves out,
  // while a collector wants that bank in the write's cycle. The writeback
  // must still take the bank, so the read is granted one cycle later.
  task automatic own_write_case(own_case_t kind, int bank);
    int   warp   = random.below(WARPS);
    int   target = register_in_bank(warp, bank, random.below(8));
    int   other  = register_in_bank(warp, bank, (target >> 2) + 1 + random.below(7));
    row_t fresh  = random.row();
    int   numbers [SOURCES];
    bit   valid   [SOURCES];
    int   serial;

    drain("before an own writeback case");
    serial = issued + 1;

    case (kind)
      CASE_HEAD: begin
        // issue and writeback at one edge, so the operation reads the new row
        offer_issue(single_source_op(warp, target));
        offer_writeback(warp, target, fresh, reserve_without(bank));
        expected_latency[serial] = LATENCY_BLOCKED;
        expected_case[serial]    = $sformatf("head case, bank %0d", bank);
        cycle();
      end
      CASE_OLDER: begin
        // the head steals the bank for slot 0, then slot 1 meets the write
        numbers = '{other, target, 0};
        valid   = '{1'b1, 1'b1, 1'b0};
        offer_issue(make_op(warp, numbers, valid, 42'(random.next())));
        cycle();
        drive_idle();
        offer_writeback(warp, target, fresh, reserve_without(bank));
        expected_latency[serial] = LATENCY_BLOCKED + 1;
        expected_case[serial]    = $sformatf("older collector case, bank %0d", bank);
        cycle();
      end
      CASE_NO_STEAL: begin
        offer_issue(single_source_op(warp, target));
        cycle();
        drive_idle();
        offer_writeback(warp, target, fresh, reserve_without(bank));
        expected_latency[serial] = LATENCY_BLOCKED + 1;
        expected_case[serial]    = $sformatf("no stealing case, bank %0d", bank);
        cycle();
      end
    endcase

    // the write must have landed
    drive_idle();
    repeat (2)
      cycle();
    offer_issue(single_source_op(warp, target));
    expected_latency[serial + 1] = kind == CASE_NO_STEAL ? LATENCY_FREE + 1 : LATENCY_FREE;
    expected_case[serial + 1]    = $sformatf("read after the write, bank %0d", bank);
    cycle();
    drain("after an own writeback case");
    directed_cases++;
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  task automatic test_workload();
    preload();
    random_traffic(40, 0, 0);
  endtask

  task automatic test_no_steal();
    preload();
    random_traffic(16, 0, 0);
    switch_steal(1'b1);
    random_traffic(8, 0, 0);
    switch_steal(1'b0);
    random_traffic(8, 0, 0);
  endtask

  task automatic test_own_write();
    preload();
    for (int bank = 0; bank < BANKS; bank++) begin
      own_write_case(CASE_HEAD, bank);
      own_write_case(CASE_OLDER, bank);
    end
    switch_steal(1'b0);
    for (int bank = 0; bank < BANKS; bank++)
      own_write_case(CASE_NO_STEAL, bank);
    switch_steal(1'b1);
    random_traffic(24, 1, 0);
  endtask

  task automatic test_reset();
    preload();
    random_traffic(30, 0, 1);
    drain("before the last reset");
    core_reset();
    random_traffic(2, 0, 0);
  endtask

  initial begin
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    random    = new(longint'(seed) * 64'd1_000_003 + longint'(test_name.len()));
    registers = new();
    board     = new(0);
    timing    = new(COLLECTORS);
    timing.steal_enable = test_name != "no_steal";

    errors             = 0;
    edge_number        = 0;
    issued             = 0;
    credits            = QUEUE_DEPTH;
    armed              = 0;
    in_reset           = 0;
    reset_edges        = 0;
    last_dispatch_edge = 0;
    expect_conflict    = 0;
    expect_steal       = 0;
    exact_dispatches   = 0;
    conflicts_seen     = 0;
    steals_seen        = 0;
    credits_seen       = 0;
    directed_cases     = 0;
    resets_done        = 0;

    power_on();

    case (test_name)
      "workload":  test_workload();
      "no_steal":  test_no_steal();
      "own_write": test_own_write();
      "reset":     test_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
    finish_run();
  end

endmodule
