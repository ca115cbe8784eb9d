// ----------------------------------------------------------------------
// mudlark_rf_tb.sv             Self-checking testbench of mudlark_rf
// ----------------------------------------------------------------------

module mudlark_rf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mudlark_rf_model_pkg::*;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic                clk     = 1'b0;
  logic                axi_clk = 1'b0;
  logic                rst_n;
  logic                axi_rst_n;
  logic                rf_ready;

  logic                issue_valid;
  logic [63:0]         issue_op;
  logic                issue_ready;

  logic [SLICES-1:0]   opnd_valid;
  logic [63:0]         opnd_op   [SLICES];
  logic [767:0]        opnd_data [SLICES];

  logic [SLICES-1:0]   wb_valid;
  logic [3:0]          wb_warp   [SLICES];
  logic [4:0]          wb_reg    [SLICES];
  logic [255:0]        wb_data   [SLICES];

  logic                axi_awvalid;
  logic                axi_awready;
  logic [7:0]          axi_awaddr;
  logic                axi_wvalid;
  logic                axi_wready;
  logic [31:0]         axi_wdata;
  logic [3:0]          axi_wstrb;
  logic                axi_bvalid;
  logic                axi_bready;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid;
  logic                axi_arready;
  logic [7:0]          axi_araddr;
  logic                axi_rvalid;
  logic                axi_rready;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;

  logic                scan_en;
  logic [37:0]         scan_in;
  logic [37:0]         scan_out;

  mudlark_rf dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .rf_ready    (rf_ready),
    .issue_valid (issue_valid),
    .issue_op    (issue_op),
    .issue_ready (issue_ready),
    .opnd0_valid (opnd_valid[0]),
    .opnd0_op    (opnd_op[0]),
    .opnd0_data  (opnd_data[0]),
    .opnd1_valid (opnd_valid[1]),
    .opnd1_op    (opnd_op[1]),
    .opnd1_data  (opnd_data[1]),
    .opnd2_valid (opnd_valid[2]),
    .opnd2_op    (opnd_op[2]),
    .opnd2_data  (opnd_data[2]),
    .opnd3_valid (opnd_valid[3]),
    .opnd3_op    (opnd_op[3]),
    .opnd3_data  (opnd_data[3]),
    .wb0_valid   (wb_valid[0]),
    .wb0_warp    (wb_warp[0]),
    .wb0_reg     (wb_reg[0]),
    .wb0_data    (wb_data[0]),
    .wb1_valid   (wb_valid[1]),
    .wb1_warp    (wb_warp[1]),
    .wb1_reg     (wb_reg[1]),
    .wb1_data    (wb_data[1]),
    .wb2_valid   (wb_valid[2]),
    .wb2_warp    (wb_warp[2]),
    .wb2_reg     (wb_reg[2]),
    .wb2_data    (wb_data[2]),
    .wb3_valid   (wb_valid[3]),
    .wb3_warp    (wb_warp[3]),
    .wb3_reg     (wb_reg[3]),
    .wb3_data    (wb_data[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Run settings
  // ====================================================================

  localparam int  ERROR_LIMIT    = 20;
  localparam int  EDGE_LIMIT     = 30000;
  localparam int  SILENCE_LIMIT  = 2000;
  localparam int  AXI_TIMEOUT    = 64;
  localparam int  BITS_PER_OP    = 768;
  localparam int  MODEL_LIMIT    = 64;
  localparam real SHIFT_CYCLE_NS = 10.0;
  localparam int  SHIFT_CYCLES   = 40;

  // A change of STEAL_EN governs the arbitration of the cycle that ends at
  // the fourth core edge after the axi_clk edge that changes it, or an
  // earlier one. An AXI reset changes it at one of its first three edges.
  localparam int  STEAL_LAST     = 3;
  localparam int  AXI_RESET_LAST = 4;

  typedef enum int {OP_NONE, OP_STREAM, OP_CONFLICT, OP_FREE, OP_ANY, OP_MIXED, OP_CLUSTER} op_style_t;
  typedef enum int {WB_NONE, WB_PRELOAD, WB_PAIRED, WB_RANDOM, WB_ONE_PORT, WB_STALL, WB_MIXED, WB_SKEWED} wb_style_t;
  typedef enum int {TOGETHER, ADDRESS_FIRST, DATA_FIRST} write_order_t;

  string          test_name;
  int             seed;
  int             collectors;
  real            period_ns;
  real            clock_ns;
  real            sample_ns;

  random_source      random;
  random_source      traffic;
  register_file      registers;
  slice_scoreboard   boards [SLICES];
  slice_timing       timing;
  slice_timing       models [$];
  register_map       map;

  int             errors;
  longint         edge_number;
  longint         axi_edge_number;

  // ====================================================================
  // Clocks
  // ====================================================================

  // A new period is set just after a sample point. The low phase under way
  // keeps its length, so the period changes from the next rising edge.
  function automatic void set_clock(real period);
    clock_ns  = period;
    sample_ns = period / 2.0 - ((period / 8.0 < 0.05) ? period / 8.0 : 0.05);
  endfunction

  // axi_clk toggles on every rising edge of clk, so its rising edges fall
  // on alternate core edges
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    set_clock(period_ns);
    forever begin
      #(clock_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(clock_ns / 2.0);
      clk     = 1'b0;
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

  function automatic void print_summary();
    if (errors == 0) begin
      $display("%s: %0d operations dispatched per slice, %0d of them at the edge the slice model gives",
               test_name, boards[0].dispatched, exact_dispatches);
      $display("%s: issue_ready compared in %0d cycles, low with a credit left in %0d", test_name, exact_checks, ready_held_low);
    end
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", edge_number);
    print_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // ====================================================================
  // Stimulus state
  // ====================================================================

  op_style_t      op_style;
  wb_style_t      wb_style;
  int             issue_percent;
  int             wb_percent;
  int             ops_left;
  bit             bounded_ops;
  int             wb_port;
  int             preload_row;
  int             burst_left;
  bit [BANKS-1:0] hot_banks;
  int             freeze_left;

  bit             op_offered;
  bit             op_taken;
  op_t            op_current;
  bit             op_current_bounded;
  bit [BANKS-1:0] op_current_free;
  op_t            directed_ops [$];

  // Scripted cycles
  bit             script_issue    [$];
  op_t            script_op       [$];
  bit             script_write    [$];
  int             script_warp     [$];
  int             script_register [$];

  // Row kept from random writebacks
  bit             protect_row;
  int             protect_warp;
  int             protect_register;

  // Results skewed over the ports
  int             skew_count;
  bit             skew_valid    [SLICES];
  int             skew_warp     [SLICES];
  int             skew_register [SLICES];

  // Row written once a serial has dispatched
  int             follow_serial;
  bit             follow_armed;
  int             follow_warp;
  int             follow_register;

  // Functional inputs drawn at random in scan shift
  bit             shift_inputs;

  // Core reset probe
  bit             reset_probe;
  bit             probe_saw_reset;
  int             probe_warp;
  int             probe_register;

  // ====================================================================
  // Checking state
  // ====================================================================

  bit             armed;
  bit             axi_armed;
  bit             skipping;
  bit             exact_wanted;
  bit             exact_on;
  bit             counters_tracked;
  bit             steal_model;
  bit             last_rf_ready;
  bit             ready_checks;
  longint         ready_held_low;
  longint         exact_checks;
  longint         exact_dispatches;
  bit             accepted_before;
  longint         last_accept_edge;
  longint         last_dispatch_edge;
  longint         accepted_total;
  int             max_latency;
  int             max_outstanding;

  longint         core_fall_edge;
  longint         core_rise_edge;
  bit             core_release_pending;
  longint         axi_fall_edge;
  longint         axi_rise_edge;
  bit             axi_reset_window;

  bit             ever_dispatched;
  bit             have_last [SLICES];
  op_t            last_op   [SLICES];
  operands_t      last_data [SLICES];

  bit             measuring;
  longint         measured_edges [SLICES][$];

  // Recent writebacks
  longint         history_edge     [$];
  int             history_slice    [$];
  int             history_warp     [$];
  int             history_register [$];

  // AXI writes seen at the pins
  bit             write_address_seen;
  bit             write_data_seen;
  logic [7:0]     write_address_pin;
  logic [31:0]    write_data_pin;
  logic [3:0]     write_strobe_pin;
  bit             steal_register;
  bit             axi_reset_seen;
  longint         steal_change_edge;

  // Dispatch edges by serial, for directed cases
  longint         dispatch_edge [int];

  bit             previous_bvalid;
  bit             previous_bready;
  logic [1:0]     previous_bresp;
  bit             previous_rvalid;
  bit             previous_rready;
  logic [31:0]    previous_rdata;
  logic [1:0]     previous_rresp;

  event           sampled;

  // ====================================================================
  // Operation generators
  // ====================================================================

  // Three sources in three banks
  function automatic op_t stream_op();
    int warp    = traffic.below(WARPS);
    int missing = traffic.below(BANKS);
    int banks     [SOURCES];
    int registers [SOURCES];
    bit valid     [SOURCES];
    int count = 0;
    for (int bank = 0; bank < BANKS; bank++)
      if (bank != missing)
        banks[count++] = bank;
    for (int slot = SOURCES - 1; slot > 0; slot--) begin
      int other = traffic.below(slot + 1);
      int swap  = banks[slot];
      banks[slot]  = banks[other];
      banks[other] = swap;
    end
    for (int slot = 0; slot < SOURCES; slot++) begin
      registers[slot] = register_in_bank(warp, banks[slot], traffic.below(8));
      valid[slot]     = 1;
    end
    return make_op(warp, registers, valid, 42'(traffic.next()));
  endfunction

  // Three sources in any bank
  function automatic op_t conflict_op();
    int registers [SOURCES];
    bit valid     [SOURCES];
    int warp;
    for (int slot = 0; slot < SOURCES; slot++) begin
      registers[slot] = traffic.below(REGISTERS);
      valid[slot]     = 1;
    end
    warp = traffic.below(WARPS);
    return make_op(warp, registers, valid, 42'(traffic.next()));
  endfunction

  // Conflict-free, zero to three slots, repeats allowed
  function automatic op_t free_op(int count);
    int warp = traffic.below(WARPS);
    int banks     [BANKS];
    int distinct  [SOURCES];
    int registers [SOURCES];
    bit valid     [SOURCES];
    int names;
    for (int bank = 0; bank < BANKS; bank++)
      banks[bank] = bank;
    for (int bank = BANKS - 1; bank > 0; bank--) begin
      int other = traffic.below(bank + 1);
      int swap  = banks[bank];
      banks[bank]  = banks[other];
      banks[other] = swap;
    end
    names = (count == 0) ? 0 : 1 + traffic.below(count);
    for (int index = 0; index < SOURCES; index++)
      distinct[index] = register_in_bank(warp, banks[index], traffic.below(8));
    for (int slot = 0; slot < SOURCES; slot++) begin
      registers[slot] = traffic.below(REGISTERS);
      valid[slot]     = 0;
    end
    for (int placed = 0; placed < count; placed++) begin
      int slot;
      do
        slot = traffic.below(SOURCES);
      while (valid[slot]);
      valid[slot]     = 1;
      registers[slot] = distinct[placed < names ? placed : traffic.below(names)];
    end
    return make_op(warp, registers, valid, 42'(traffic.next()));
  endfunction

  // Any slots over a few registers
  function automatic op_t any_op();
    int warp = traffic.below(WARPS);
    int pool [4];
    int registers [SOURCES];
    bit valid     [SOURCES];
    for (int index = 0; index < 4; index++)
      pool[index] = traffic.below(REGISTERS);
    for (int slot = 0; slot < SOURCES; slot++) begin
      registers[slot] = pool[traffic.below(4)];
      valid[slot]     = traffic.chance(70);
    end
    return make_op(warp, registers, valid, 42'(traffic.next()));
  endfunction

  // Three sources, two or three of them in one bank
  function automatic op_t cluster_op();
    int warp   = traffic.below(WARPS);
    int bank   = traffic.below(BANKS);
    int high   = traffic.below(8);
    int lone   = traffic.below(SOURCES);
    int registers [SOURCES];
    bit valid     [SOURCES];
    for (int slot = 0; slot < SOURCES; slot++) begin
      registers[slot] = register_in_bank(warp, bank, high + slot);
      valid[slot]     = 1;
    end
    if (traffic.chance(50)) begin
      int other = (bank + 1 + traffic.below(BANKS - 1)) & 3;
      registers[lone] = register_in_bank(warp, other, traffic.below(8));
    end
    return make_op(warp, registers, valid, 42'(traffic.next()));
  endfunction

  function automatic op_t next_op(output bit bounded, output bit [BANKS-1:0] free);
    op_style_t style = op_style;
    op_t       op;
    if (style == OP_MIXED)
      style = op_style_t'(OP_STREAM + traffic.below(4));
    if ((style == OP_FREE || style == OP_ANY) && burst_left == 0 && traffic.chance(3))
      burst_left = 8 + traffic.below(24);
    if (burst_left > 0 && (style == OP_FREE || style == OP_ANY)) begin
      burst_left--;
      op = free_op(0);
    end else begin
      case (style)
        OP_STREAM:   op = stream_op();
        OP_CONFLICT: op = conflict_op();
        OP_FREE:     op = free_op(traffic.below(SOURCES + 1));
        OP_CLUSTER:  op = cluster_op();
        default:     op = any_op();
      endcase
    end
    free    = ~op_banks(op);
    bounded = bounded_ops && op_conflict_free(op);
    return op;
  endfunction

  // ====================================================================
  // Writeback generators
  // ====================================================================

  function automatic int random_register_in(int warp, int bank);
    int register_number;
    do
      register_number = register_in_bank(warp, bank, traffic.below(8));
    while (protect_row && warp == protect_warp && register_number == protect_register);
    return register_number;
  endfunction

  function automatic void write_port(int port, int warp, int register_number);
    wb_valid[port] = 1'b1;
    wb_warp[port]  = 4'(warp);
    wb_reg[port]   = 5'(register_number);
    wb_data[port]  = traffic.row();
  endfunction

  // Same row on all four ports
  function automatic void write_all_ports(int bank);
    int warp            = traffic.below(WARPS);
    int register_number = random_register_in(warp, bank);
    for (int port = 0; port < SLICES; port++)
      write_port(port, warp, register_number);
  endfunction

  function automatic int pick_bank(bit [BANKS-1:0] banks);
    int bank;
    if (banks == '0)
      return traffic.below(BANKS);
    do
      bank = traffic.below(BANKS);
    while (!banks[bank]);
    return bank;
  endfunction

  function automatic void write_each_port(int percent, bit [BANKS-1:0] banks);
    for (int port = 0; port < SLICES; port++)
      if (traffic.chance(percent)) begin
        int warp = traffic.below(WARPS);
        write_port(port, warp, random_register_in(warp, pick_bank(banks)));
      end
  endfunction

  function automatic void drive_writebacks(bit will_accept);
    wb_style_t style = wb_style;
    for (int port = 0; port < SLICES; port++) begin
      wb_valid[port] = 1'b0;
      wb_warp[port]  = 4'(traffic.next());
      wb_reg[port]   = 5'(traffic.next());
      wb_data[port]  = traffic.row();
    end

    if (reset_probe) begin
      for (int port = 0; port < SLICES; port++)
        write_port(port, probe_warp, probe_register);
      if (rf_ready === 1'b0)
        probe_saw_reset = 1;
      else if (probe_saw_reset) begin
        reset_probe     = 0;
        probe_saw_reset = 0;
      end
      return;
    end

    if (follow_armed) begin
      for (int port = 0; port < SLICES; port++)
        write_port(port, follow_warp, follow_register);
      follow_armed = 0;
      return;
    end

    if (style == WB_MIXED)
      style = wb_style_t'(WB_PAIRED + traffic.below(4));

    case (style)
      WB_PRELOAD: begin
        if (preload_row < ROWS) begin
          for (int port = 0; port < SLICES; port++)
            write_port(port, preload_row / REGISTERS, preload_row % REGISTERS);
          if (rf_ready === 1'b1)
            preload_row++;
        end
      end
      WB_PAIRED: begin
        if (traffic.chance(wb_percent))
          write_all_ports(will_accept ? pick_bank(op_current_free) : traffic.below(BANKS));
      end
      WB_RANDOM: begin
        if (traffic.chance(wb_percent)) begin
          if (traffic.chance(75))
            write_all_ports(traffic.below(BANKS));
          else
            write_each_port(50, '1);
        end
      end
      WB_ONE_PORT: begin
        if (traffic.chance(wb_percent)) begin
          int warp = traffic.below(WARPS);
          write_port(wb_port, warp, random_register_in(warp, traffic.below(BANKS)));
        end
      end
      WB_STALL: begin
        if (freeze_left > 0) begin
          freeze_left--;
          for (int port = 0; port < SLICES; port++) begin
            int warp = traffic.below(WARPS);
            write_port(port, warp, random_register_in(warp, port));
          end
        end else begin
          if (traffic.chance(1))
            freeze_left = 20 + traffic.below(30);
          if (traffic.chance(10))
            hot_banks = 4'(1 + traffic.below(14));
          write_each_port(90, hot_banks);
        end
      end
      // Port N returns each result N cycles after port 0, and the
      // results take the banks in turn
      WB_SKEWED: begin
        for (int port = SLICES - 1; port > 0; port--) begin
          skew_valid[port]    = skew_valid[port - 1];
          skew_warp[port]     = skew_warp[port - 1];
          skew_register[port] = skew_register[port - 1];
        end
        skew_valid[0] = traffic.chance(wb_percent);
        if (skew_valid[0]) begin
          skew_warp[0]     = traffic.below(WARPS);
          skew_register[0] = random_register_in(skew_warp[0], skew_count % BANKS);
          skew_count++;
        end
        for (int port = 0; port < SLICES; port++)
          if (skew_valid[port])
            write_port(port, skew_warp[port], skew_register[port]);
      end
      default: ;
    endcase
  endfunction

  // ====================================================================
  // Driver, on the falling edge of clk
  // ====================================================================

  // A scripted operation must be taken at its own edge, which holds while
  // the block is idle and every credit is back
  function automatic void drive_script();
    bit  issue           = script_issue.pop_front();
    op_t op              = script_op.pop_front();
    bit  write           = script_write.pop_front();
    int  warp            = script_warp.pop_front();
    int  register_number = script_register.pop_front();
    if (issue) begin
      if (op_offered || issue_ready !== 1'b1)
        fail("a scripted operation cannot be accepted at its edge");
      op_current         = op;
      op_current_bounded = 0;
      op_current_free    = ~op_banks(op);
      op_offered         = 1;
    end
    issue_valid = op_offered;
    issue_op    = op_offered ? op_current : 64'(traffic.next());
    for (int port = 0; port < SLICES; port++) begin
      wb_valid[port] = 1'b0;
      wb_data[port]  = traffic.row();
      if (write)
        write_port(port, warp, register_number);
    end
  endfunction

  function automatic void drive_shift_inputs();
    issue_valid = traffic.chance(50);
    issue_op    = 64'(traffic.next());
    for (int port = 0; port < SLICES; port++) begin
      wb_valid[port] = traffic.chance(50);
      wb_warp[port]  = 4'(traffic.next());
      wb_reg[port]   = 5'(traffic.next());
      wb_data[port]  = traffic.row();
    end
  endfunction

  always @(negedge clk) begin
    bit will_accept;
    if (op_offered && op_taken)
      op_offered = 0;
    op_taken = 0;

    if (shift_inputs) begin
      drive_shift_inputs();
    end else if (script_issue.size() > 0) begin
      drive_script();
    end else begin
      if (!op_offered) begin
        if (directed_ops.size() > 0) begin
          op_current         = directed_ops.pop_front();
          op_current_bounded = 0;
          op_current_free    = ~op_banks(op_current);
          op_offered         = 1;
        end else if (ops_left > 0 && op_style != OP_NONE && traffic.chance(issue_percent)) begin
          op_current = next_op(op_current_bounded, op_current_free);
          ops_left--;
          op_offered = 1;
        end
      end

      issue_valid = op_offered;
      issue_op    = op_offered ? op_current : 64'(traffic.next());
      will_accept = op_offered && issue_ready === 1'b1;
      drive_writebacks(will_accept);
    end
  end

  // ====================================================================
  // Slice models
  // ====================================================================

  // A change of STEAL_EN in traffic may take effect in any cycle of a
  // window, so a copy of the model is kept for each of those cycles and
  // the outputs drop every copy that they contradict.
  function automatic void restart_models();
    models.delete();
    models.push_back(timing);
    timing.reset();
    timing.steal_enable = steal_model;
  endfunction

  function automatic void branch_models(longint first, longint last, bit value);
    slice_timing branches [$];
    if (first <= edge_number)
      first = edge_number + 1;
    foreach (models[index])
      for (longint cycle = first; cycle <= last; cycle++) begin
        slice_timing twin = models[index].copy();
        twin.schedule_switch(cycle, value);
        branches.push_back(twin);
      end
    models = branches;
    timing = models[0];
    if (models.size() > MODEL_LIMIT)
      fail($sformatf("%0d slice models in use, limit %0d", models.size(), MODEL_LIMIT));
  endfunction

  // Keeps the models without a problem. When none is left, the first
  // problem is an error and the first model goes on alone.
  function automatic void prune_models(string problems [$]);
    slice_timing kept [$];
    foreach (models[index])
      if (problems[index] == "")
        kept.push_back(models[index]);
    if (kept.size() == 0) begin
      fail(problems[0]);
      kept.push_back(models[0]);
    end
    models = kept;
    timing = models[0];
  endfunction

  function automatic bit count_matches(bit steals, logic [31:0] value);
    slice_timing kept [$];
    foreach (models[index])
      if (value === 32'(steals ? models[index].steal_cycles : models[index].conflict_cycles))
        kept.push_back(models[index]);
    if (kept.size() == 0)
      return 0;
    models = kept;
    timing = models[0];
    return 1;
  endfunction

  // Copies that have come to the same state are merged once idle
  function automatic void merge_models();
    slice_timing kept [$];
    foreach (models[index])
      if (!models[index].settled())
        return;
    foreach (models[index]) begin
      bit same = 0;
      foreach (kept[other])
        if (kept[other].steal_enable == models[index].steal_enable
            && kept[other].conflict_cycles == models[index].conflict_cycles
            && kept[other].steal_cycles == models[index].steal_cycles)
          same = 1;
      if (!same)
        kept.push_back(models[index]);
    end
    models = kept;
    timing = models[0];
  endfunction

  // Cycles in which the surviving models take a change of STEAL_EN, as
  // edges after the given one
  function automatic void report_switch(string where, longint from_edge);
    longint earliest = -1;
    longint latest   = -1;
    foreach (models[index]) begin
      longint at = models[index].switched_from(from_edge) - from_edge;
      if (at < 0) begin
        fail($sformatf("%s: the slice model took no change of STEAL_EN", where));
        return;
      end
      if (earliest < 0 || at < earliest)
        earliest = at;
      if (at > latest)
        latest = at;
    end
    if (earliest == latest)
      $display("%s: STEAL_EN governs the arbitration from the cycle after edge %0d", where, earliest);
    else
      $display("%s: STEAL_EN governs the arbitration from the cycle after edge %0d to %0d", where, earliest, latest);
  endfunction

  function automatic void change_steal(longint first, longint last, bit value);
    steal_register    = value;
    steal_model       = value;
    steal_change_edge = first;
    if (exact_on)
      branch_models(first, last, value);
  endfunction

  function automatic void clear_models(longint clear_edge);
    foreach (models[index])
      if (exact_on)
        models[index].schedule_clear(clear_edge);
      else
        models[index].clear_counts();
  endfunction

  // Writes of CONTROL and COUNTER_CLEAR and AXI resets, seen at the pins
  // before an axi_clk edge. A write completes at the next axi_clk edge
  // after both halves are held.
  function automatic void track_axi_writes();
    if (axi_rst_n === 1'b0) begin
      if (!axi_reset_seen && steal_register != CONTROL_RESET[0])
        change_steal(edge_number, edge_number + AXI_RESET_LAST + STEAL_LAST, CONTROL_RESET[0]);
      axi_reset_seen     = 1;
      write_address_seen = 0;
      write_data_seen    = 0;
      return;
    end
    axi_reset_seen = 0;

    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      write_address_seen = 1;
      write_address_pin  = axi_awaddr;
    end
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      write_data_seen  = 1;
      write_data_pin   = axi_wdata;
      write_strobe_pin = axi_wstrb;
    end
    if (write_address_seen && write_data_seen) begin
      longint complete = edge_number + 2;
      write_address_seen = 0;
      write_data_seen    = 0;
      if (write_strobe_pin[0]) begin
        case ({write_address_pin[7:2], 2'b00})
          ADDRESS_CONTROL:
            if (write_data_pin[0] != steal_register)
              change_steal(complete, complete + STEAL_LAST, write_data_pin[0]);
          ADDRESS_COUNTER_CLEAR:
            if (write_data_pin[0])
              clear_models(complete + CLEAR_EDGES);
          default: ;
        endcase
      end
    end
  endfunction

  // ====================================================================
  // Monitor, just before each rising edge of clk
  // ====================================================================

  function automatic bit slices_idle();
    for (int slice = 0; slice < SLICES; slice++)
      if (boards[slice].outstanding() != 0)
        return 0;
    return 1;
  endfunction

  function automatic void check_known();
    if (!armed)
      return;
    if ($isunknown(rf_ready) || $isunknown(issue_ready) || $isunknown(opnd_valid))
      fail($sformatf("control output unknown: rf_ready %b issue_ready %b opnd_valid %b", rf_ready, issue_ready, opnd_valid));
    for (int slice = 0; slice < SLICES; slice++)
      if (opnd_valid[slice] === 1'b1 && $isunknown(opnd_op[slice]))
        fail($sformatf("opnd%0d_op is unknown while valid", slice));
  endfunction

  // Slices in lock step
  function automatic void check_lock_step();
    if (!armed)
      return;
    for (int slice = 1; slice < SLICES; slice++)
      if (opnd_valid[slice] !== opnd_valid[0] || (ever_dispatched && opnd_op[slice] !== opnd_op[0]))
        fail($sformatf("slices out of step: opnd0 valid %b op %h, opnd%0d valid %b op %h",
                       opnd_valid[0], opnd_op[0], slice, opnd_valid[slice], opnd_op[slice]));
    if (!last_rf_ready && opnd_valid !== '0)
      fail($sformatf("opnd_valid %b in a cycle after rf_ready was low", opnd_valid));
  endfunction

  function automatic void check_hold();
    for (int slice = 0; slice < SLICES; slice++)
      if (opnd_valid[slice] === 1'b0 && have_last[slice]
          && (opnd_op[slice] !== last_op[slice] || opnd_data[slice] !== last_data[slice]))
        fail($sformatf("opnd%0d_op or _data changed while opnd%0d_valid is low", slice, slice));
  endfunction

  // Core reset timing, in edges after the change of rst_n (edge 1 first)
  function automatic void check_core_reset_timing();
    longint seen = edge_number - 1;
    if (!armed)
      return;
    if (issue_ready === 1'b1 && rf_ready !== 1'b1)
      fail("issue_ready is high while rf_ready is low");
    if (rst_n === 1'b0 && core_fall_edge > 0 && seen >= core_fall_edge + 2 && (rf_ready !== 1'b0 || issue_ready !== 1'b0))
      fail($sformatf("rf_ready %b issue_ready %b at edge %0d after rst_n fell, expected low by edge 3",
                     rf_ready, issue_ready, seen - core_fall_edge + 1));
    if (core_fall_edge > 0 && seen == core_fall_edge + 2 && (rf_ready !== 1'b0 || issue_ready !== 1'b0))
      fail($sformatf("rf_ready %b issue_ready %b at edge 3 after rst_n fell, expected low", rf_ready, issue_ready));
    // A reset of one cycle is released before rf_ready falls, so an early
    // rise is looked for only from the third edge after the fall
    if (core_release_pending && rst_n === 1'b1) begin
      if (seen <= core_rise_edge + 1 && seen >= core_fall_edge + 2 && rf_ready !== 1'b0)
        fail($sformatf("rf_ready rose at edge %0d after rst_n rose, before the reset synchronizer released", seen - core_rise_edge + 1));
      if (seen >= core_rise_edge + 3 && rf_ready !== 1'b1)
        fail($sformatf("rf_ready is still low at edge %0d after rst_n rose, expected high by edge 4", seen - core_rise_edge + 1));
      if (rf_ready === 1'b1 || seen >= core_rise_edge + 3)
        core_release_pending = 0;
    end
    if (last_rf_ready && rf_ready === 1'b0
        && !(core_fall_edge > 0 && seen >= core_fall_edge && seen <= core_fall_edge + 2))
      fail("rf_ready fell outside a core reset");
  endfunction

  // Writebacks lost to a core reset
  function automatic void forget_recent_writebacks();
    foreach (history_edge[index])
      if (history_edge[index] >= edge_number - 6) begin
        registers.forget(history_slice[index], history_warp[index], history_register[index]);
        boards[history_slice[index]].release_slot_checks(history_warp[index], history_register[index]);
      end
  endfunction

  function automatic void handle_ready_changes();
    if (!armed)
      return;
    if (last_rf_ready && rf_ready === 1'b0)
      forget_recent_writebacks();
    if (!last_rf_ready && rf_ready === 1'b1) begin
      for (int slice = 0; slice < SLICES; slice++)
        boards[slice].clear();
      skipping = 0;
      restart_models();
      timing.clear_counts();
      exact_on            = exact_wanted;
      counters_tracked    = exact_wanted;
      ready_checks        = 0;
      last_dispatch_edge  = edge_number;
      if (issue_ready !== 1'b1)
        fail("issue_ready is low in the first cycle in which rf_ready is high");
    end
  endfunction

  // issue_ready must be low without a credit counted at the earliest
  // return, and high with one counted at the latest
  function automatic void check_issue_ready();
    string problems [$];
    if (!exact_on) begin
      ready_checks = 0;
      return;
    end
    if (!ready_checks) begin
      ready_checks = 1;
      return;
    end
    foreach (models[index]) begin
      bit held_low;
      problems.push_back(models[index].check_ready(edge_number - 1, accepted_before, issue_ready, held_low));
      if (index == 0 && held_low)
        ready_held_low++;
    end
    exact_checks++;
    prune_models(problems);
  endfunction

  function automatic void observe_dispatches();
    longint           seen  = edge_number - 1;
    pending_operation first = null;

    if (!armed)
      return;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (opnd_valid[slice] === 1'b1) begin
        pending_operation entry;
        string            problem = boards[slice].dispatch(opnd_op[slice], opnd_data[slice], skipping, entry);
        if (problem != "")
          fail(problem);
        if (entry != null && slice == 0) begin
          int latency = int'(seen - entry.accept_edge);
          first = entry;
          if (exact_on && !timing.was_clean(entry.serial))
            entry.bounded = 0;
          if (entry.bounded) begin
            if (latency > max_latency)
              max_latency = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("conflict-free serial %0d took %0d cycles from issue to operands, limit %0d",
                             entry.serial, latency, LATENCY_LIMIT));
          end
        end
        if (measuring)
          measured_edges[slice].push_back(seen);
        if (entry != null && slice == 0)
          dispatch_edge[entry.serial] = seen;
        if (entry != null && slice == 0 && entry.serial == follow_serial)
          follow_armed = 1;
        ever_dispatched    = 1;
        have_last[slice]   = 1;
        last_op[slice]     = opnd_op[slice];
        last_data[slice]   = opnd_data[slice];
        last_dispatch_edge = edge_number;
      end
    end

    if (!exact_on)
      return;
    begin
      string problems [$];
      bit    matched_first = 0;
      foreach (models[index]) begin
        bit matched;
        problems.push_back(models[index].observe(seen, first == null ? -1 : first.serial, matched));
        if (index == 0)
          matched_first = matched;
      end
      prune_models(problems);
      if (matched_first)
        exact_dispatches++;
    end
  endfunction

  // Operations in flight
  function automatic void check_outstanding();
    for (int slice = 0; slice < SLICES; slice++) begin
      int count = boards[slice].outstanding();
      if (count > max_outstanding)
        max_outstanding = count;
      if (!skipping && count > outstanding_limit(collectors))
        fail($sformatf("slice %0d holds %0d accepted operations not yet dispatched, limit %0d",
                       slice, count, outstanding_limit(collectors)));
    end
  endfunction

  function automatic bit [BANKS-1:0] take_writebacks();
    bit [BANKS-1:0] reserve = '0;
    while (history_edge.size() > 0 && history_edge[0] < edge_number - 8) begin
      void'(history_edge.pop_front());
      void'(history_slice.pop_front());
      void'(history_warp.pop_front());
      void'(history_register.pop_front());
    end
    if (rf_ready !== 1'b1)
      return reserve;
    for (int port = 0; port < SLICES; port++) begin
      if (wb_valid[port] === 1'b1) begin
        int warp            = int'(wb_warp[port]);
        int register_number = int'(wb_reg[port]);
        registers.write(port, warp, register_number, wb_data[port]);
        boards[port].writeback(warp, register_number, wb_data[port]);
        reserve[bank_of(warp, register_number)] = 1;
        history_edge.push_back(edge_number);
        history_slice.push_back(port);
        history_warp.push_back(warp);
        history_register.push_back(register_number);
      end
    end
    return reserve;
  endfunction

  function automatic bit take_issue();
    if (!(issue_valid === 1'b1 && issue_ready === 1'b1))
      return 0;
    accepted_total++;
    for (int slice = 0; slice < SLICES; slice++)
      boards[slice].accept(issue_op, int'(accepted_total), edge_number, op_current_bounded && bounded_ops && !skipping, registers);
    if (exact_on)
      foreach (models[index])
        models[index].arrive(issue_op, int'(accepted_total), edge_number + 1);
    else if (!slices_idle())
      counters_tracked = 0;
    op_taken         = 1;
    last_accept_edge = edge_number;
    return 1;
  endfunction

  function automatic void manage_exact(bit accepted);
    if (!exact_wanted) begin
      if (exact_on && !(slices_idle() && timing.idle()))
        counters_tracked = 0;
      exact_on = 0;
    end else if (!exact_on && armed && rf_ready === 1'b1 && rst_n === 1'b1 && !skipping
                 && !accepted && slices_idle() && edge_number - last_accept_edge > 8) begin
      restart_models();
      exact_on = 1;
    end
  endfunction

  function automatic void check_axi();
    longint seen = axi_edge_number - 1;
    bit     held_low;
    if (!axi_armed)
      return;
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail($sformatf("AXI control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                     axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));

    // outputs held low in reset
    held_low = axi_fall_edge > 0 && seen >= axi_fall_edge + 2
               && (axi_rst_n === 1'b0 || seen <= axi_rise_edge);
    if (held_low && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0)
      fail($sformatf("AXI outputs not low at AXI edge %0d of the reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                     seen - axi_fall_edge + 1, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));

    if (!axi_reset_window) begin
      if (previous_bvalid && !previous_bready && (axi_bvalid !== 1'b1 || axi_bresp !== previous_bresp))
        fail("axi_bvalid or axi_bresp changed before axi_bready");
      if (previous_rvalid && !previous_rready
          && (axi_rvalid !== 1'b1 || axi_rdata !== previous_rdata || axi_rresp !== previous_rresp))
        fail("axi_rvalid, axi_rdata or axi_rresp changed before axi_rready");
    end
    previous_bvalid = axi_bvalid === 1'b1;
    previous_bready = axi_bready === 1'b1;
    previous_bresp  = axi_bresp;
    previous_rvalid = axi_rvalid === 1'b1;
    previous_rready = axi_rready === 1'b1;
    previous_rdata  = axi_rdata;
    previous_rresp  = axi_rresp;
  endfunction

  function automatic void sample_cycle();
    bit             accepted;
    bit [BANKS-1:0] reserve;

    edge_number++;
    if (axi_clk === 1'b0) begin
      axi_edge_number++;
      check_axi();
      if (axi_armed)
        track_axi_writes();
    end

    check_known();
    check_lock_step();
    check_hold();
    check_core_reset_timing();
    handle_ready_changes();
    check_issue_ready();
    observe_dispatches();
    check_outstanding();

    reserve  = armed ? take_writebacks() : '0;
    accepted = armed && take_issue();
    manage_exact(accepted);
    if (exact_on) begin
      foreach (models[index])
        models[index].step(edge_number + 1, reserve);
      if (models.size() > 1)
        merge_models();
    end
    accepted_before = accepted;
    last_rf_ready   = rf_ready === 1'b1;

    if (!slices_idle() && edge_number - last_dispatch_edge > SILENCE_LIMIT) begin
      fail($sformatf("no dispatch for %0d edges with %0d operations in flight", SILENCE_LIMIT, boards[0].outstanding()));
      last_dispatch_edge = edge_number;
    end
    if (slices_idle())
      last_dispatch_edge = edge_number;
    if (edge_number > EDGE_LIMIT) begin
      $display("BENCH FAIL %s: watchdog, %0d edges without an end", test_name, edge_number);
      $finish;
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      #(sample_ns);
      sample_cycle();
      -> sampled;
    end
  end

  // ====================================================================
  // Sequencing tasks
  // ====================================================================

  task automatic wait_edges(int count);
    repeat (count)
      @(sampled);
  endtask

  task automatic stop_traffic();
    op_style   = OP_NONE;
    wb_style   = WB_NONE;
    ops_left   = 0;
    burst_left = 0;
  endtask

  task automatic wait_idle(string where);
    int waited = 0;
    while (ops_left > 0 || op_offered || directed_ops.size() > 0 || script_issue.size() > 0 || !slices_idle()
           || edge_number - last_accept_edge < 12) begin
      @(sampled);
      waited++;
      if (waited > 30000) begin
        fail($sformatf("%s: traffic did not drain, %0d operations in flight", where, boards[0].outstanding()));
        finish_run();
      end
    end
  endtask

  task automatic start_traffic(op_style_t ops, wb_style_t writebacks, int count, int percent, int writeback_percent, bit bounded);
    bounded_ops   = bounded;
    issue_percent = percent;
    wb_percent    = writeback_percent;
    wb_style      = writebacks;
    ops_left      = count;
    op_style      = ops;
  endtask

  task automatic run_traffic(op_style_t ops, wb_style_t writebacks, int count, int percent, int writeback_percent, bit bounded, string where);
    start_traffic(ops, writebacks, count, percent, writeback_percent, bounded);
    while (ops_left > 0)
      @(sampled);
    stop_traffic();
    wait_idle(where);
  endtask

  task automatic preload();
    preload_row = 0;
    wb_style    = WB_PRELOAD;
    while (preload_row < ROWS)
      @(sampled);
    wait_edges(2);
    wb_style = WB_NONE;
    wait_edges(8);
  endtask

  function automatic void measure_start();
    for (int slice = 0; slice < SLICES; slice++)
      measured_edges[slice].delete();
    measuring = 1;
  endfunction

  function automatic real measure_stop(output real least);
    real total = 0.0;
    measuring = 0;
    least     = 1.0e9;
    for (int slice = 0; slice < SLICES; slice++) begin
      int  count = measured_edges[slice].size();
      real rate  = 0.0;
      if (count >= 2)
        rate = real'(count - 1) * BITS_PER_OP / real'(measured_edges[slice][count - 1] - measured_edges[slice][0]);
      total += rate;
      if (rate < least)
        least = rate;
    end
    return total;
  endfunction

  // Saturated stream, measured away from both ends
  task automatic measured_stream(op_style_t ops, wb_style_t writebacks, int count, int writeback_percent, bit bounded,
                                 string where, output real total, output real least);
    start_traffic(ops, writebacks, count, 100, writeback_percent, bounded);
    wait_edges(60);
    measure_start();
    while (ops_left > 60)
      @(sampled);
    total = measure_stop(least);
    while (ops_left > 0)
      @(sampled);
    stop_traffic();
    wait_idle(where);
  endtask

  // ====================================================================
  // AXI master
  // ====================================================================

  // Drive and sample points of an axi_clk edge. The tasks return after
  // the monitor, as wait_edges does, so that the test goes on at the same
  // point in every simulator.
  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_sample_point();
    #(sample_ns);
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes, write_order_t order,
                           int gap, int ready_delay, output logic [1:0] response);
    bit address_done = 0;
    bit data_done    = 0;
    int cycles       = 0;
    response = 2'bxx;

    while (!(address_done && data_done)) begin
      axi_drive_point();
      axi_awaddr  = address;
      axi_wdata   = data;
      axi_wstrb   = strobes;
      axi_awvalid = !address_done && (order != DATA_FIRST || cycles >= gap);
      axi_wvalid  = !data_done && (order != ADDRESS_FIRST || cycles >= gap);
      axi_bready  = 1'b0;
      axi_sample_point();
      if (axi_bvalid === 1'b1)
        fail($sformatf("axi_bvalid before the write to %h had both address and data", address));
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1;
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted (address %b data %b)", address, address_done, data_done));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
    end

    // bvalid rises at the edge after both halves are held
    cycles = 0;
    forever begin
      axi_drive_point();
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_awaddr  = 8'(random.next());
      axi_wdata   = 32'(random.next());
      axi_bready  = cycles >= ready_delay;
      axi_sample_point();
      if (cycles == 0 && axi_bvalid !== 1'b0)
        fail($sformatf("axi_bvalid high at the edge after the write to %h was accepted, one edge early", address));
      if (cycles == 1 && axi_bvalid !== 1'b1)
        fail($sformatf("axi_bvalid low after the edge at which the write to %h completes", address));
      if (axi_bready && axi_bvalid === 1'b1) begin
        response = axi_bresp;
        break;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no AXI write response for address %h", address));
        break;
      end
    end
    axi_drive_point();
    axi_bready = 1'b0;
    @(sampled);
  endtask

  task automatic axi_read(logic [7:0] address, int ready_delay, output logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    data     = 'x;
    response = 2'bxx;
    forever begin
      axi_drive_point();
      axi_araddr  = address;
      axi_arvalid = 1'b1;
      axi_rready  = 1'b0;
      axi_sample_point();
      if (axi_rvalid === 1'b1)
        fail($sformatf("axi_rvalid before the read address %h was accepted", address));
      if (axi_arready === 1'b1)
        break;
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("AXI read address %h not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end

    // rvalid rises at the edge that accepts the address
    cycles = 0;
    forever begin
      axi_drive_point();
      axi_arvalid = 1'b0;
      axi_araddr  = 8'(random.next());
      axi_rready  = cycles >= ready_delay;
      axi_sample_point();
      if (cycles == 0 && axi_rvalid !== 1'b1)
        fail($sformatf("axi_rvalid low after the edge that accepted the read address %h", address));
      if (axi_rready && axi_rvalid === 1'b1) begin
        data     = axi_rdata;
        response = axi_rresp;
        break;
      end
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no AXI read data for address %h", address));
        break;
      end
    end
    axi_drive_point();
    axi_rready = 1'b0;
    @(sampled);
  endtask

  // Register reads against the map
  task automatic check_read(logic [7:0] address, bit core_in_reset, string where);
    logic [31:0] data;
    logic [31:0] expected;
    logic [1:0]  response;
    logic [1:0]  expected_response;
    bit          counter;
    bit          steals;
    int          slice;
    axi_read(address, random.below(3), data, response);
    expected_response = map.read(address, rf_ready === 1'b1 && !core_in_reset, expected, counter, slice, steals);
    if (response !== expected_response)
      fail($sformatf("%s: read of %h gave response %0d, expected %0d", where, address, response, expected_response));
    if (counter) begin
      if (core_in_reset) begin
        expected = '0;
      end else if (counters_tracked) begin
        if (!count_matches(steals, data))
          fail($sformatf("%s: read of %h gave %0d, the slice model %0d", where, address, data,
                         steals ? timing.steal_cycles : timing.conflict_cycles));
        return;
      end else begin
        return;
      end
    end
    if (data !== expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", where, address, data, expected));
  endtask

  task automatic check_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes, write_order_t order, string where);
    logic [1:0] response;
    logic [1:0] expected;
    bit         clear;
    int         gap;
    int         ready_delay;
    gap         = random.below(3);
    ready_delay = random.below(3);
    axi_write(address, data, strobes, order, gap, ready_delay, response);
    expected = map.write(address, data, strobes, clear);
    if (response !== expected)
      fail($sformatf("%s: write of %h to %h gave response %0d, expected %0d", where, data, address, response, expected));
  endtask

  // Counters at idle
  task automatic check_counters(string where);
    logic [31:0] data [2 * SLICES];
    logic [1:0]  response;
    for (int index = 0; index < 2 * SLICES; index++) begin
      axi_read(8'(ADDRESS_COUNTERS + 4 * index), 0, data[index], response);
      if (response !== OKAY)
        fail($sformatf("%s: counter read at %h gave response %0d", where, ADDRESS_COUNTERS + 4 * index, response));
    end
    for (int slice = 1; slice < SLICES; slice++)
      if (data[2 * slice] !== data[0] || data[2 * slice + 1] !== data[1])
        fail($sformatf("%s: slice %0d counts %0d conflicts and %0d steals, slice 0 counts %0d and %0d",
                       where, slice, data[2 * slice], data[2 * slice + 1], data[0], data[1]));
    if (counters_tracked) begin
      if (!count_matches(0, data[0]) || !count_matches(1, data[1]))
        fail($sformatf("%s: counters give %0d conflict and %0d steal cycles, the slice model %0d and %0d",
                       where, data[0], data[1], timing.conflict_cycles, timing.steal_cycles));
    end else begin
      $display("%s: counters not compared with the slice model", where);
    end
    $display("%s: %0d conflict cycles, %0d steal cycles per slice", where, data[0], data[1]);
  endtask

  // Counts that follow from the traffic alone
  task automatic expect_counts(string where, int conflicts, int steals);
    logic [31:0] data;
    logic [1:0]  response;
    for (int slice = 0; slice < SLICES; slice++) begin
      axi_read(conflicts_address(slice), 0, data, response);
      if (data !== 32'(conflicts))
        fail($sformatf("%s: CONFLICTS_%0d is %0d, expected %0d", where, slice, data, conflicts));
      axi_read(steals_address(slice), 0, data, response);
      if (data !== 32'(steals))
        fail($sformatf("%s: STEALS_%0d is %0d, expected %0d", where, slice, data, steals));
    end
  endtask

  task automatic clear_counters(string where);
    wait_idle(where);
    check_write(ADDRESS_COUNTER_CLEAR, 32'h1, 4'hF, TOGETHER, where);
    wait_edges(8);
    if (exact_on || exact_wanted)
      counters_tracked = 1;
    foreach (models[index])
      models[index].clear_counts();
  endtask

  // The configuration only changes while the slices are idle, because the
  // slice model cannot tell the cycle in which a change arrives.
  task automatic set_steal(bit enable, string where);
    wait_idle(where);
    exact_wanted = 0;
    check_write(ADDRESS_CONTROL, {31'd0, enable}, 4'hF, write_order_t'(random.below(3)), where);
    wait_edges(12);
    steal_model = enable;
    foreach (models[index])
      models[index].steal_enable = enable;
    exact_wanted = 1;
    wait_edges(12);
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n          = 1'b0;
    core_fall_edge = edge_number + 1;
    skipping       = 1;
    exact_on       = 0;
    counters_tracked = 0;
    for (int slice = 0; slice < SLICES; slice++)
      have_last[slice] = 0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n                = 1'b1;
    core_rise_edge       = edge_number + 1;
    core_release_pending = 1;
  endtask

  task automatic axi_reset_assert();
    axi_drive_point();
    axi_rst_n        = 1'b0;
    axi_fall_edge    = axi_edge_number + 1;
    axi_reset_window = 1;
    map.reset();
  endtask

  task automatic axi_reset_release();
    axi_drive_point();
    axi_rst_n     = 1'b1;
    axi_rise_edge = axi_edge_number + 1;
  endtask

  // Call at time zero or at an AXI drive point, because the edges in reset
  // are counted from the next sample
  task automatic power_on();
    rst_n          = 1'b0;
    axi_rst_n      = 1'b0;
    core_fall_edge = edge_number + 1;
    axi_fall_edge  = axi_edge_number + 1;
    wait_edges(4);
    armed       = 1;
    axi_armed   = 1;
    wait_edges(6);
    axi_reset_release();
    wait_edges(4);
    axi_reset_window = 0;
    core_reset_release();
    while (rf_ready !== 1'b1)
      @(sampled);
    wait_edges(4);
  endtask

  // ====================================================================
  // Scan shift
  // ====================================================================

  // Shift loads chain data into the scan flops of both domains, the top's
  // operand and AXI registers among them, and any row may be written. The
  // bench therefore keeps nothing that it knew of the block, and its checks
  // stay off until both resets have restarted it.
  function automatic void scan_disarm();
    armed            = 0;
    axi_armed        = 0;
    skipping         = 1;
    exact_on         = 0;
    counters_tracked = 0;
    ready_checks     = 0;
    measuring        = 0;

    // operands and rows
    ever_dispatched = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      boards[slice].clear();
      have_last[slice] = 0;
      for (int row = 0; row < ROWS; row++)
        registers.forget(slice, row / REGISTERS, row % REGISTERS);
    end
    history_edge.delete();
    history_slice.delete();
    history_warp.delete();
    history_register.delete();
    dispatch_edge.delete();

    // AXI registers, as the AXI reset leaves them
    map.reset();
    steal_register     = CONTROL_RESET[0];
    steal_model        = CONTROL_RESET[0];
    axi_reset_seen     = 1;
    axi_reset_window   = 1;
    write_address_seen = 0;
    write_data_seen    = 0;
    previous_bvalid    = 0;
    previous_bready    = 0;
    previous_bresp     = '0;
    previous_rvalid    = 0;
    previous_rready    = 0;
    previous_rdata     = '0;
    previous_rresp     = '0;
  endfunction

  // ====================================================================
  // Runs
  // ====================================================================

  task automatic print_latency();
    if (max_latency > 0)
      $display("FIGURE issue_latency_cycles %0d", max_latency);
  endtask

  task automatic test_workload();
    real total;
    real least;
    preload();
    clear_counters("workload");
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measured_stream(OP_STREAM, WB_PAIRED, 3000, 100, 1, "workload", total, least);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    check_counters("workload");
    expect_counts("workload", 0, 3000);
    $display("FIGURE operand_bits_per_cycle %0.1f", total);
    $display("FIGURE slice_operand_bits_per_cycle %0.1f", least);
    print_latency();
  endtask

  task automatic test_conflict();
    real total;
    real least;
    preload();
    clear_counters("conflict");
    measured_stream(OP_CONFLICT, WB_RANDOM, 2500, 60, 0, "conflict", total, least);
    check_counters("conflict");
    $display("FIGURE conflict_operand_bits_per_cycle %0.1f", total);
    clear_in_traffic(4, "clear in traffic");
    known_conflicts(1, 40);
    known_conflicts(0, 40);
  endtask

  // COUNTER_CLEAR written while conflicting traffic runs, with the counts
  // compared exactly. The clear must win over the event it meets.
  task automatic clear_in_traffic(int count, string where);
    int earlier = timing.clears_on_event;
    for (int index = 0; index < count; index++) begin
      start_traffic(OP_CONFLICT, WB_RANDOM, 100000, 100, 40, 0);
      wait_edges(60 + random.below(40));
      check_write(ADDRESS_COUNTER_CLEAR, 32'h1, 4'hF, write_order_t'(random.below(3)), where);
      wait_edges(30 + random.below(30));
      stop_traffic();
      wait_idle(where);
      if (!exact_on || !counters_tracked)
        fail($sformatf("%s: the counters are not followed by the slice model", where));
      check_counters($sformatf("%s %0d", where, index));
    end
    $display("%s: %0d of %0d clears met an event in their cycle", where, timing.clears_on_event - earlier, count);
    if (timing.clears_on_event == earlier)
      fail($sformatf("%s: no clear met an event in its cycle, so the case is not tested", where));
  endtask

  task automatic test_no_steal();
    real total;
    real least;
    logic [31:0] data;
    logic [1:0]  response;
    preload();
    set_steal(0, "no steal");
    axi_read(ADDRESS_CONTROL, 0, data, response);
    if (data !== 32'h0 || response !== OKAY)
      fail($sformatf("CONTROL reads %h (response %0d) after writing 0", data, response));
    clear_counters("no steal");
    measured_stream(OP_STREAM, WB_NONE, 2000, 0, 0, "no steal", total, least);
    check_counters("no steal");
    begin
      logic [31:0] steals;
      axi_read(steals_address(random.below(SLICES)), 0, steals, response);
      if (steals !== 32'h0)
        fail($sformatf("%0d steal cycles counted with stealing off", steals));
    end
    $display("FIGURE no_steal_operand_bits_per_cycle %0.1f", total);

    set_steal(1, "steal again");
    clear_counters("steal again");
    run_traffic(OP_STREAM, WB_PAIRED, 300, 100, 100, 1, "steal again");
    check_counters("steal again");
    print_latency();
  endtask

  task automatic script_cycle(bit issue, op_t op, bit write, int warp, int register_number);
    script_issue.push_back(issue);
    script_op.push_back(op);
    script_write.push_back(write);
    script_warp.push_back(warp);
    script_register.push_back(register_number);
  endtask

  // One or two writebacks to a source row, from three edges before the
  // issue edge to two after it. Those at or before the issue edge must be
  // read, the latest of them when two follow each other.
  task automatic hazards(int count, string where);
    for (int index = 0; index < count; index++) begin
      int  warp   = random.below(WARPS);
      int  target = random.below(REGISTERS);
      int  slot   = random.below(SOURCES);
      int  first  = random.below(6);
      bit  second = random.chance(50);
      int  registers [SOURCES];
      bit  valid     [SOURCES];
      op_t op;
      for (int other = 0; other < SOURCES; other++) begin
        registers[other] = random.below(REGISTERS);
        valid[other]     = random.chance(60);
      end
      registers[slot] = target;
      valid[slot]     = 1;
      op = make_op(warp, registers, valid, 42'(random.next()));
      wait_idle(where);
      for (int cycle = 0; cycle < 6; cycle++)
        script_cycle(cycle == 3, op, cycle == first || (second && cycle == first + 1), warp, target);
      wait_idle(where);
    end
  endtask

  // Two sources in one bank and one in another, one operation at a time.
  // Each costs one conflict cycle, and one steal cycle with stealing on.
  task automatic known_conflicts(bit enable, int count);
    string       where = $sformatf("known conflicts, stealing %s", enable ? "on" : "off");
    set_steal(enable, where);
    clear_counters(where);
    for (int index = 0; index < count; index++) begin
      int warp  = random.below(WARPS);
      int bank  = random.below(BANKS);
      int high  = random.below(8);
      int other_bank;
      int registers [SOURCES];
      bit valid     [SOURCES];
      registers[0] = register_in_bank(warp, bank, high);
      registers[1] = register_in_bank(warp, bank, high + 1 + random.below(7));
      other_bank   = (bank + 1 + random.below(3)) & 3;
      registers[2] = register_in_bank(warp, other_bank, random.below(8));
      valid        = '{1, 1, 1};
      directed_ops.push_back(make_op(warp, registers, valid, 42'(random.next())));
      wait_edges(16);
    end
    wait_idle(where);
    expect_counts(where, count, enable ? count : 0);
  endtask

  task automatic test_sources();
    preload();
    clear_counters("sources, stealing on");
    run_traffic(OP_FREE, WB_PAIRED, 1200, 90, 40, 1, "sources, conflict-free");
    run_traffic(OP_ANY, WB_RANDOM, 800, 90, 30, 0, "sources, stealing on");
    check_counters("sources, stealing on");
    set_steal(0, "sources, stealing off");
    clear_counters("sources, stealing off");
    run_traffic(OP_FREE, WB_PAIRED, 800, 90, 40, 0, "sources, stealing off");
    run_traffic(OP_ANY, WB_RANDOM, 800, 90, 30, 0, "sources, stealing off");
    check_counters("sources, stealing off");
    hazards(60, "hazards, stealing off");
    set_steal(1, "hazards, stealing on");
    hazards(60, "hazards, stealing on");
    order_case("order");
    print_latency();
  endtask

  // A reads r0, r4 and r8 of warp 0, all in bank 0, which writebacks of
  // other warps hold for six cycles from its issue. B follows one edge
  // later without sources and must wait for A. r8 is written only after
  // B has dispatched, so A must show the older row.
  task automatic order_case(string where);
    int  registers [SOURCES] = '{0, 4, 8};
    bit  valid     [SOURCES] = '{1, 1, 1};
    bit  none      [SOURCES] = '{0, 0, 0};
    bit  first_only [SOURCES] = '{1, 0, 0};
    int  again     [SOURCES] = '{8, 0, 0};
    op_t first;
    op_t second;
    int  first_serial;

    first  = make_op(0, registers, valid, 42'(random.next()));
    second = make_op(0, registers, none, 42'(random.next()));
    wait_idle(where);
    first_serial    = int'(accepted_total) + 1;
    follow_serial   = first_serial + 1;
    follow_warp     = 0;
    follow_register = 8;
    for (int cycle = 0; cycle < 8; cycle++) begin
      int warp = 1 + random.below(WARPS - 1);
      script_cycle(cycle < 2, cycle == 0 ? first : second, cycle < 6, warp, register_in_bank(warp, 0, random.below(8)));
    end
    wait_idle(where);
    follow_serial = -1;

    // B was accepted at the last accept edge, A one edge before
    if (!dispatch_edge.exists(first_serial) || !dispatch_edge.exists(first_serial + 1)) begin
      fail($sformatf("%s: A or B did not dispatch", where));
    end else begin
      longint latency = dispatch_edge[first_serial] - (last_accept_edge - 1);
      if (dispatch_edge[first_serial + 1] <= dispatch_edge[first_serial])
        fail($sformatf("%s: B came after edge %0d, before A after edge %0d", where,
                       dispatch_edge[first_serial + 1], dispatch_edge[first_serial]));
      if (latency <= 7)
        fail($sformatf("%s: A came %0d edges after its issue, so the writebacks did not delay it", where, latency));
      $display("%s: A at the operand ports %0d edges after its issue, B %0d edges after A", where,
               latency, dispatch_edge[first_serial + 1] - dispatch_edge[first_serial]);
    end

    // r8 again, after the late write
    directed_ops.push_back(make_op(0, again, first_only, 42'(random.next())));
    wait_idle(where);
  endtask

  task automatic test_one_port();
    real total;
    real least;
    preload();
    clear_counters("one port");
    for (int phase = 0; phase < SLICES; phase++) begin
      wb_port = phase;
      run_traffic(OP_STREAM, WB_ONE_PORT, 400, 100, 60, 0, $sformatf("one port %0d", phase));
    end
    wb_port = random.below(SLICES);
    measured_stream(OP_MIXED, WB_ONE_PORT, 600, 70, 0, "one port", total, least);
    check_counters("one port");
    $display("FIGURE one_port_operand_bits_per_cycle %0.1f", total);

    // quarters of a result on successive cycles, one result every other
    // cycle on average
    skew_count = 0;
    for (int port = 0; port < SLICES; port++)
      skew_valid[port] = 0;
    clear_counters("skewed returns");
    measured_stream(OP_STREAM, WB_SKEWED, 600, 50, 0, "skewed returns", total, least);
    check_counters("skewed returns");
    $display("FIGURE skewed_operand_bits_per_cycle %0.1f", total);
  endtask

  task automatic test_stall();
    real total;
    real least;
    preload();
    clear_counters("stall");
    hot_banks   = 4'b0111;
    freeze_left = 40;
    measured_stream(OP_STREAM, WB_STALL, 1500, 0, 0, "stall", total, least);
    check_counters("stall");
    if (max_outstanding < QUEUE_DEPTH + 1)
      fail($sformatf("the stall run held at most %0d operations in flight, so the queue never filled", max_outstanding));
    $display("FIGURE stall_max_outstanding %0d", max_outstanding);
    $display("FIGURE stall_operand_bits_per_cycle %0.1f", total);
  endtask

  // Reset in mid-traffic. The driver holds an operation and writes one
  // row through the reset, so both land at the first edge with rf_ready
  // high. The row is then read back.
  task automatic core_reset_in_traffic(int hold, bit control, op_style_t ops, string where);
    int other [SOURCES];
    bit valid [SOURCES];

    start_traffic(ops, WB_PAIRED, 100000, 100, 100, control);
    wait_edges(150 + random.below(50));
    // The probe writes hit the stream's banks, so no latency limit holds
    // until the reset is over
    probe_warp       = random.below(WARPS);
    probe_register   = random.below(REGISTERS);
    protect_warp     = probe_warp;
    protect_register = probe_register;
    protect_row      = 1;
    bounded_ops      = 0;
    for (int slice = 0; slice < SLICES; slice++)
      boards[slice].unbound();
    reset_probe      = 1;
    core_reset_assert();

    fork
      begin
        wait_edges(hold);
        core_reset_release();
      end
      if (hold >= 120) begin
        wait_edges(6);
        check_read(ADDRESS_STATUS, 1, where);
        for (int slice = 0; slice < SLICES; slice++) begin
          check_read(conflicts_address(slice), 1, where);
          check_read(steals_address(slice), 1, where);
        end
        check_read(ADDRESS_CONTROL, 1, where);
      end
    join

    // After a reset of one or two cycles rf_ready has not fallen yet
    while (edge_number < core_fall_edge + 3)
      @(sampled);
    while (rf_ready !== 1'b1)
      @(sampled);
    bounded_ops = control;
    other[0] = probe_register;
    other[1] = register_in_bank(probe_warp, (bank_of(probe_warp, probe_register) + 1) & 3, random.below(8));
    other[2] = register_in_bank(probe_warp, (bank_of(probe_warp, probe_register) + 2) & 3, random.below(8));
    valid    = '{1, 1, 1};
    directed_ops.push_back(make_op(probe_warp, other, valid, 42'(random.next())));
    check_read(ADDRESS_STATUS, 0, where);
    wait_edges(200);
    stop_traffic();
    wait_idle(where);
    protect_row = 0;
    check_counters(where);
  endtask

  task automatic test_core_reset();
    preload();
    clear_counters("core reset");
    core_reset_in_traffic(6, 1, OP_STREAM, "core reset, stealing on");
    set_steal(0, "core reset, stealing off");
    core_reset_in_traffic(140, 0, OP_STREAM, "core reset, stealing off");
    check_read(ADDRESS_CONTROL, 0, "after the second core reset");
    set_steal(1, "after the second core reset");
    run_traffic(OP_MIXED, WB_MIXED, 400, 80, 50, 0, "after the core resets");
    print_latency();
  endtask

  // Core resets of one and two cycles at random points of a stream or of
  // conflicting traffic. Reads granted just before the reset edge of the
  // slices are still in the bank pipeline when it releases, and the
  // operation and writeback held through the reset land at the first edge
  // with rf_ready high.
  task automatic test_short_reset();
    preload();
    clear_counters("short reset");
    for (int index = 0; index < 12; index++) begin
      int        hold  = 1 + index % 2;
      bit        steal = index < 6;
      op_style_t ops   = (index / 2) % 3 == 1 ? OP_CONFLICT : OP_STREAM;
      string     state = steal ? "on" : "off";
      string     where = $sformatf("%0d-cycle core reset %0d, stealing %s", hold, index, state);
      if (index == 6)
        set_steal(0, where);
      core_reset_in_traffic(hold, steal && ops == OP_STREAM, ops, where);
    end
    set_steal(1, "after the short resets");
    clear_counters("after the short resets");
    run_traffic(OP_MIXED, WB_MIXED, 400, 80, 50, 0, "after the short resets");
    check_counters("after the short resets");
    print_latency();
  endtask

  // Operations with two or three sources in one bank fill the collectors,
  // and scan shift starts before they have dispatched. The functional inputs
  // are drawn at random in shift, as scan_in is, because a collector only
  // takes a word with other valid sources from a newly accepted operation.
  // Shift leaves chain data in the registers of both domains, so both
  // resets must then restart the block as at power-up, and preloaded traffic
  // checks the function after them.
  task automatic test_scan_shift();
    int burst = 10 + random.below(41);
    int gap   = 1 + random.below(4);
    int in_flight;

    // issue in every cycle
    if (rf_ready !== 1'b1)
      fail("rf_ready is low at the start of the scan shift run");
    start_traffic(OP_CLUSTER, WB_NONE, 100000, 100, 0, 0);
    wait_edges(burst);
    stop_traffic();
    op_offered = 0;
    set_clock(SHIFT_CYCLE_NS);

    // shift
    @(negedge clk);
    scan_en = 1'b1;
    scan_in = 38'(random.next());
    @(sampled);
    in_flight = boards[0].outstanding();
    $display("scan shift: %0d operations accepted in %0d cycles of issue, %0d in flight when scan_en rose",
             accepted_total, burst, in_flight);
    if (in_flight == 0)
      fail("no operation in flight when scan_en rose, so the shift meets no busy collector");
    scan_disarm();
    shift_inputs = 1;
    for (int cycle = 1; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = 38'(random.next());
    end
    @(sampled);
    shift_inputs = 0;
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    @(sampled);
    set_clock(period_ns);

    // both resets
    wait_edges(gap);
    axi_drive_point();
    start_up();

    // checked traffic
    preload();
    run_traffic(OP_MIXED, WB_MIXED, 400, 80, 50, 0, "after the scan shift");
    check_counters("after the scan shift");
    print_latency();
  endtask

  // AXI reset while the core runs with stealing off. The reset returns
  // CONTROL to 1, which the slices follow, so steals are counted and, with
  // four collectors, the stream speeds up from 0.8 to one operation per
  // cycle. It carries no writebacks, which would meet a backlogged queue in
  // its banks and blur the two rates. The slice model follows both changes
  // of STEAL_EN within their windows, and the counters run on through the
  // reset.
  task automatic test_axi_reset();
    real         total;
    real         least;
    logic [31:0] data;
    logic [1:0]  response;
    bit          address_done;
    bit          data_done;
    bit          read_done;

    logic [31:0] conflicts_before;
    longint      reset_edge;
    longint      write_edge;

    preload();
    set_steal(0, "axi reset");
    clear_counters("axi reset");
    run_traffic(OP_CONFLICT, WB_RANDOM, 150, 100, 40, 0, "axi reset, conflicts");
    axi_read(conflicts_address(0), 0, conflicts_before, response);
    if (conflicts_before == 0)
      fail("no conflict counted before the AXI reset, so its effect on the counters is not tested");
    start_traffic(OP_STREAM, WB_NONE, 100000, 100, 0, 0);
    wait_edges(200);
    axi_read(steals_address(random.below(SLICES)), 0, data, response);
    if (data !== 32'h0)
      fail($sformatf("%0d steal cycles counted with stealing off", data));
    axi_reset_assert();
    wait_edges(40);
    reset_edge = steal_change_edge;
    measure_start();
    wait_edges(120);
    total = measure_stop(least);
    $display("FIGURE axi_reset_operand_bits_per_cycle %0.1f", total);
    if (collectors == 4 && total < 0.95 * BITS_PER_OP * SLICES)
      fail($sformatf("%0.1f operand bits per cycle during the AXI reset, so the slices did not return to stealing", total));
    stop_traffic();
    wait_idle("axi reset");

    // access at the first edge after release
    axi_reset_release();
    axi_awvalid  = 1'b1;
    axi_awaddr   = ADDRESS_CONTROL;
    axi_wvalid   = 1'b1;
    axi_wdata    = 32'h0;
    axi_wstrb    = 4'hF;
    axi_arvalid  = 1'b1;
    axi_araddr   = ADDRESS_CONTROL;
    axi_bready   = 1'b1;
    axi_rready   = 1'b1;
    address_done = 0;
    data_done    = 0;
    read_done    = 0;
    for (int count = 1; count <= 3; count++) begin
      axi_sample_point();
      if (count < 3 && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
        fail($sformatf("AXI transfer accepted at edge %0d after axi_rst_n rose", count));
      if (count == 3 && !(axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1))
        fail($sformatf("AXI transfers not accepted at the third edge after axi_rst_n rose: awready %b wready %b arready %b",
                       axi_awready, axi_wready, axi_arready));
      address_done |= axi_awready === 1'b1;
      data_done    |= axi_wready === 1'b1;
      read_done    |= axi_arready === 1'b1;
      axi_drive_point();
      axi_awvalid = !address_done;
      axi_wvalid  = !data_done;
      axi_arvalid = !read_done;
    end
    axi_reset_window = 0;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    begin
      bit b_done = 0;
      bit r_done = 0;
      int cycles = 0;
      while (!(b_done && r_done) && cycles < AXI_TIMEOUT) begin
        axi_sample_point();
        if (axi_bvalid === 1'b1 && !b_done) begin
          b_done = 1;
          if (axi_bresp !== OKAY)
            fail($sformatf("write of CONTROL after the AXI reset gave response %0d", axi_bresp));
        end
        if (axi_rvalid === 1'b1 && !r_done) begin
          r_done = 1;
          if (axi_rdata !== CONTROL_RESET || axi_rresp !== OKAY)
            fail($sformatf("read of CONTROL accepted with the write gave %h (response %0d), expected the old value %h",
                           axi_rdata, axi_rresp, CONTROL_RESET));
        end
        axi_drive_point();
        axi_bready = !b_done;
        axi_rready = !r_done;
        cycles++;
      end
      if (!(b_done && r_done))
        fail("no AXI response after the AXI reset");
      axi_bready = 1'b0;
      axi_rready = 1'b0;
    end
    void'(map.write(ADDRESS_CONTROL, 32'h0, 4'hF, address_done));
    wait_edges(12);

    for (int slice = 0; slice < SLICES; slice++) begin
      axi_read(steals_address(slice), 0, data, response);
      if (data == 0)
        fail($sformatf("slice %0d counted no steal cycle during the AXI reset, so it did not return to stealing", slice));
    end
    axi_read(conflicts_address(0), 0, data, response);
    if (data < conflicts_before)
      fail($sformatf("CONFLICTS_0 fell from %0d to %0d across the AXI reset", conflicts_before, data));
    check_counters("across the AXI reset");
    report_switch("AXI reset", reset_edge);

    // CONTROL write in traffic
    start_traffic(OP_STREAM, WB_NONE, 100000, 100, 0, 0);
    wait_edges(100);
    check_write(ADDRESS_CONTROL, 32'h1, 4'hF, write_order_t'(random.below(3)), "CONTROL write in traffic");
    write_edge = steal_change_edge;
    wait_edges(100);
    stop_traffic();
    wait_idle("CONTROL write in traffic");
    check_counters("CONTROL write in traffic");
    report_switch("CONTROL write", write_edge);
    check_read(ADDRESS_CONTROL, 0, "after the AXI reset");
    check_read(ADDRESS_ID, 0, "after the AXI reset");
    set_steal(1, "after the AXI reset");
    clear_counters("after the AXI reset");
    run_traffic(OP_STREAM, WB_PAIRED, 400, 100, 100, 1, "after the AXI reset");
    check_counters("after the AXI reset");
    print_latency();
  endtask

  task automatic test_axi_registers();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] earlier [2 * SLICES];

    // reset values and the whole address space
    for (int address = 0; address < 256; address += 4)
      check_read(8'(address), 0, "reset values");
    check_read(8'h05, 0, "unaligned");
    check_read(8'h0F, 0, "unaligned");
    check_read(8'h33, 0, "unaligned");

    // CONTROL with strobes and orders
    check_write(ADDRESS_CONTROL, 32'hFFFF_FFFE, 4'hF, ADDRESS_FIRST, "control");
    check_read(ADDRESS_CONTROL, 0, "control");
    check_write(ADDRESS_CONTROL, 32'h0000_0001, 4'hE, DATA_FIRST, "control strobes");
    check_read(ADDRESS_CONTROL, 0, "control strobes");
    check_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'h1, TOGETHER, "control strobes");
    check_read(ADDRESS_CONTROL, 0, "control strobes");
    check_write(8'h06, 32'h0000_0000, 4'hF, DATA_FIRST, "control unaligned");
    check_read(ADDRESS_CONTROL, 0, "control unaligned");
    for (int order = 0; order < 3; order++)
      for (int gap = 0; gap < 4; gap++) begin
        logic [1:0] expected;
        bit         clear;
        logic [31:0] value = 32'(random.next());
        axi_write(ADDRESS_CONTROL, value, 4'hF, write_order_t'(order), gap, gap, response);
        expected = map.write(ADDRESS_CONTROL, value, 4'hF, clear);
        if (response !== expected)
          fail($sformatf("write of CONTROL, order %0d gap %0d, gave response %0d", order, gap, response));
        axi_read(ADDRESS_CONTROL, 3 - gap, data, response);
        if (data !== {31'd0, map.control[0]} || response !== OKAY)
          fail($sformatf("CONTROL reads %h after writing %h", data, value));
      end
    set_steal(1, "control");

    // read-only and unmapped addresses
    check_write(ADDRESS_ID, 32'h0, 4'hF, TOGETHER, "read-only");
    check_write(ADDRESS_STATUS, 32'h0, 4'hF, DATA_FIRST, "read-only");
    check_write(conflicts_address(2), 32'h5, 4'hF, ADDRESS_FIRST, "read-only");
    check_write(8'h30, 32'h1, 4'hF, TOGETHER, "unmapped");
    check_write(8'hFC, 32'h1, 4'hF, TOGETHER, "unmapped");
    check_read(ADDRESS_ID, 0, "read-only");
    check_read(ADDRESS_STATUS, 0, "read-only");
    check_read(ADDRESS_COUNTER_CLEAR, 0, "write-only");

    // counters and their clear
    preload();
    clear_counters("counters");
    run_traffic(OP_CONFLICT, WB_RANDOM, 400, 100, 50, 0, "counters");
    check_counters("counters");
    for (int index = 0; index < 2 * SLICES; index++)
      axi_read(8'(ADDRESS_COUNTERS + 4 * index), 0, earlier[index], response);
    check_write(ADDRESS_COUNTER_CLEAR, 32'hFFFF_FFFE, 4'hF, TOGETHER, "clear with bit 0 low");
    check_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0001, 4'hE, TOGETHER, "clear without its strobe");
    for (int index = 0; index < 2 * SLICES; index++) begin
      axi_read(8'(ADDRESS_COUNTERS + 4 * index), 0, data, response);
      if (data !== earlier[index])
        fail($sformatf("counter %h changed from %0d to %0d without a clear", ADDRESS_COUNTERS + 4 * index, earlier[index], data));
    end
    if (earlier[0] == 0 || earlier[1] == 0)
      fail("the conflicting traffic left a counter at zero, so the clear is not tested");
    check_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0001, 4'h1, DATA_FIRST, "clear");
    wait_edges(8);
    check_counters("after the clear");
    for (int index = 0; index < 2 * SLICES; index++)
      check_read(8'(ADDRESS_COUNTERS + 4 * index), 0, "after the clear");

    // read at the edge at which a write completes
    for (int attempt = 0; attempt < 2; attempt++) begin
      logic [31:0] old = map.control;
      bit          clear;
      axi_drive_point();
      axi_awvalid = 1'b1;
      axi_awaddr  = ADDRESS_CONTROL;
      axi_wvalid  = 1'b1;
      axi_wdata   = {31'd0, ~old[0]};
      axi_wstrb   = 4'hF;
      axi_sample_point();
      if (!(axi_awready === 1'b1 && axi_wready === 1'b1))
        fail("an idle slave did not take a write address and data at one edge");
      axi_drive_point();
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b1;
      axi_araddr  = ADDRESS_CONTROL;
      axi_sample_point();
      if (axi_arready !== 1'b1)
        fail("the slave did not take a read address at the edge at which a write completes");
      axi_drive_point();
      axi_arvalid = 1'b0;
      axi_bready  = 1'b1;
      axi_rready  = 1'b1;
      axi_sample_point();
      if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1)
        fail($sformatf("axi_bvalid %b and axi_rvalid %b after the completing edge, expected both high", axi_bvalid, axi_rvalid));
      else if (axi_rdata !== old || axi_rresp !== OKAY || axi_bresp !== OKAY)
        fail($sformatf("read of CONTROL at the edge at which its write completes gave %h (response %0d), expected the old value %h",
                       axi_rdata, axi_rresp, old));
      axi_drive_point();
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      void'(map.write(ADDRESS_CONTROL, {31'd0, ~old[0]}, 4'hF, clear));
      check_read(ADDRESS_CONTROL, 0, "after the write and read");
    end
    set_steal(1, "registers");
    check_read(ADDRESS_STATUS, 0, "status");
  endtask

  task automatic test_random();
    preload();
    clear_counters("random");
    for (int phase = 0; phase < 10; phase++) begin
      op_style_t ops        = op_style_t'(OP_STREAM + random.below(5));
      wb_style_t writebacks = wb_style_t'(WB_PAIRED + random.below(5));
      int        count;
      int        percent;
      int        writeback_percent;
      wb_port = random.below(SLICES);
      hot_banks = 4'(1 + random.below(14));
      if (random.chance(40))
        set_steal(random.chance(50), "random");
      if (random.chance(30))
        clear_counters("random");
      count             = 300 + random.below(300);
      percent           = 40 + random.below(61);
      writeback_percent = random.below(101);
      fork
        run_traffic(ops, writebacks, count, percent, writeback_percent, 0,
                    $sformatf("random phase %0d", phase));
        begin
          check_read(ADDRESS_ID, 0, "random");
          check_read(ADDRESS_STATUS, 0, "random");
        end
      join
      check_counters($sformatf("random phase %0d", phase));
    end
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  // Each test seeds its streams from its own name. The driver draws from
  // its own source, because it runs at the same time as the AXI tasks and
  // the simulators order the two differently.
  function automatic void seed_streams();
    random  = new(longint'(seed) * 64'd1_000_003 + longint'(test_name.len()));
    traffic = new(longint'(seed) * 64'd1_000_033 + longint'(test_name.len()) + 64'd1);
  endfunction

  // Bench state as at time zero. The error count and edge numbers run on.
  function automatic void clear_bench();
    registers = new();
    timing    = new(collectors);
    models.delete();
    models.push_back(timing);
    map       = new();
    for (int slice = 0; slice < SLICES; slice++) begin
      boards[slice]    = new(slice);
      have_last[slice] = 0;
    end
    history_edge.delete();
    history_slice.delete();
    history_warp.delete();
    history_register.delete();
    dispatch_edge.delete();

    armed              = 0;
    axi_armed          = 0;
    skipping           = 0;
    exact_wanted       = 1;
    exact_on           = 0;
    counters_tracked   = 0;
    steal_model        = 1;
    last_rf_ready      = 0;
    ready_checks       = 0;
    ready_held_low     = 0;
    exact_checks       = 0;
    exact_dispatches   = 0;
    accepted_before    = 0;
    last_accept_edge   = 0;
    last_dispatch_edge = 0;
    accepted_total     = 0;
    max_latency        = 0;
    max_outstanding    = 0;
    ever_dispatched    = 0;
    core_fall_edge     = 0;
    core_rise_edge     = 0;
    core_release_pending = 0;
    axi_fall_edge      = 0;
    axi_rise_edge      = 0;
    axi_reset_window   = 1;
    measuring          = 0;
    previous_bvalid    = 0;
    previous_bready    = 0;
    previous_bresp     = '0;
    previous_rvalid    = 0;
    previous_rready    = 0;
    previous_rdata     = '0;
    previous_rresp     = '0;

    op_style      = OP_NONE;
    wb_style      = WB_NONE;
    issue_percent = 0;
    wb_percent    = 0;
    ops_left      = 0;
    bounded_ops   = 0;
    wb_port       = 0;
    preload_row   = 0;
    burst_left    = 0;
    hot_banks     = 4'b0111;
    freeze_left   = 0;
    op_offered    = 0;
    op_taken      = 0;
    op_current    = '0;
    op_current_bounded = 0;
    op_current_free    = '0;
    skew_count    = 0;
    for (int port = 0; port < SLICES; port++)
      skew_valid[port] = 0;
    follow_serial = -1;
    follow_armed  = 0;
    follow_warp   = 0;
    follow_register = 0;
    write_address_seen = 0;
    write_data_seen    = 0;
    steal_register     = CONTROL_RESET[0];
    axi_reset_seen     = 1;
    steal_change_edge  = 0;
    protect_row   = 0;
    protect_warp  = 0;
    protect_register = 0;
    shift_inputs  = 0;
    reset_probe   = 0;
    probe_saw_reset = 0;
    probe_warp    = 0;
    probe_register = 0;
  endfunction

  task automatic start_up();
    power_on();
    check_read(ADDRESS_ID, 0, "power on");
    check_read(ADDRESS_CONTROL, 0, "power on");
    check_read(ADDRESS_STATUS, 0, "power on");
  endtask

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "conflict":    test_conflict();
      "no_steal":    test_no_steal();
      "sources":     test_sources();
      "one_port":    test_one_port();
      "stall":       test_stall();
      "core_reset":  test_core_reset();
      "short_reset": test_short_reset();
      "scan_shift":  test_scan_shift();
      "axi_reset":   test_axi_reset();
      "registers":   test_axi_registers();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    string then_name;

    test_name = "workload";
    then_name = "";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));

    // The slice model follows the collector count of the design, which
    // the bench cannot see. A build with another count needs +collectors=N.
    collectors = COLLECTORS;
    void'($value$plusargs("collectors=%d", collectors));
    if (collectors < 3 || collectors > MAX_COLLECTORS)
      fail($sformatf("+collectors=%0d is outside 3 to %0d", collectors, MAX_COLLECTORS));

    seed_streams();
    errors          = 0;
    edge_number     = 0;
    axi_edge_number = 0;
    clear_bench();

    rst_n        = 1'b0;
    axi_rst_n    = 1'b0;
    issue_valid  = 1'b0;
    issue_op     = '0;
    wb_valid     = '0;
    for (int port = 0; port < SLICES; port++) begin
      wb_warp[port] = '0;
      wb_reg[port]  = '0;
      wb_data[port] = '0;
    end
    axi_awvalid  = 1'b0;
    axi_awaddr   = '0;
    axi_wvalid   = 1'b0;
    axi_wdata    = '0;
    axi_wstrb    = '0;
    axi_bready   = 1'b0;
    axi_arvalid  = 1'b0;
    axi_araddr   = '0;
    axi_rready   = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;

    start_up();
    run_test();
    stop_traffic();

    // A second test starts from both resets, as at power-up. A first test
    // with errors ends the run, so the verdict names that test.
    if (then_name != "") begin
      wait_idle({"end of ", test_name});
      if (errors == 0) begin
        print_summary();
        test_name = then_name;
        seed_streams();
        clear_bench();
        axi_drive_point();
        start_up();
        run_test();
        stop_traffic();
      end
    end

    wait_idle("end of run");
    finish_run();
  end

endmodule
