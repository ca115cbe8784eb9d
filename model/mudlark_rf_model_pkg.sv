// ----------------------------------------------------------------------
// mudlark_rf_model_pkg.sv      Reference model of the register file
// ----------------------------------------------------------------------

package mudlark_rf_model_pkg;

  // ====================================================================
  // Sizes
  // ====================================================================

  localparam int SLICES            = 4;
  localparam int WARPS             = 16;
  localparam int REGISTERS         = 32;
  localparam int ROWS              = WARPS * REGISTERS;
  localparam int BANKS             = 4;
  localparam int SOURCES           = 3;
  localparam int QUEUE_DEPTH       = 8;
  localparam int COLLECTORS        = 5;
  localparam int MAX_COLLECTORS    = 5;
  localparam int LATENCY_LIMIT     = 11;

  // A credit returns to issue_ready no sooner than RETURN_EARLIEST edges
  // after the cycle of its allocation, and must be back by RETURN_LATEST.
  // The design takes three edges.
  localparam int RETURN_EARLIEST   = 2;
  localparam int RETURN_LATEST     = 4;

  // The counters clear at the second core edge after the axi_clk edge at
  // which the write of COUNTER_CLEAR completes
  localparam int CLEAR_EDGES       = 2;

  // Accepted but not yet seen at the operand ports: the credit window
  // covers the top issue register, the slice issue register and the
  // queue, then come the collectors and the slice dispatch register.
  function automatic int outstanding_limit(int collectors);
    return QUEUE_DEPTH + collectors + 1;
  endfunction

  typedef logic [255:0] row_t;
  typedef logic [63:0]  op_t;
  typedef logic [767:0] operands_t;

  // ====================================================================
  // Operation word and register mapping
  // ====================================================================

  function automatic int op_warp(op_t op);
    return int'(op[3:0]);
  endfunction

  function automatic int op_register(op_t op, int slot);
    return int'(op[4 + 6 * slot +: 5]);
  endfunction

  function automatic bit op_valid(op_t op, int slot);
    return op[9 + 6 * slot];
  endfunction

  function automatic int bank_of(int warp, int register_number);
    return (register_number + warp) & 3;
  endfunction

  function automatic int row_index(int warp, int register_number);
    return warp * REGISTERS + register_number;
  endfunction

  function automatic op_t make_op(int warp, int registers[SOURCES], bit valid[SOURCES], logic [41:0] lane_control);
    op_t op;
    op[3:0]   = 4'(warp);
    op[63:22] = lane_control;
    for (int slot = 0; slot < SOURCES; slot++) begin
      op[4 + 6 * slot +: 5] = 5'(registers[slot]);
      op[9 + 6 * slot]      = valid[slot];
    end
    return op;
  endfunction

  // Register in a given bank
  function automatic int register_in_bank(int warp, int bank, int high);
    return ((bank - warp) & 3) | ((high & 7) << 2);
  endfunction

  function automatic bit op_conflict_free(op_t op);
    bit [BANKS-1:0] used = '0;
    int             seen [SOURCES];
    int             count = 0;
    for (int slot = 0; slot < SOURCES; slot++) begin
      if (op_valid(op, slot)) begin
        int register_number = op_register(op, slot);
        int bank            = bank_of(op_warp(op), register_number);
        bit repeated        = 0;
        for (int other = 0; other < count; other++)
          if (seen[other] == register_number)
            repeated = 1;
        if (!repeated) begin
          if (used[bank])
            return 0;
          used[bank]    = 1;
          seen[count++] = register_number;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit [BANKS-1:0] op_banks(op_t op);
    bit [BANKS-1:0] used = '0;
    for (int slot = 0; slot < SOURCES; slot++)
      if (op_valid(op, slot))
        used[bank_of(op_warp(op), op_register(op, slot))] = 1;
    return used;
  endfunction

  // ====================================================================
  // Pseudo-random source
  // ====================================================================

  // Runs do not depend on the simulator's own generator, which gate-level
  // runs reseed, so a seed gives the same stimulus everywhere.
  class random_source;
    local bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (8)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function row_t row();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ====================================================================
  // Register contents
  // ====================================================================

  class register_file;
    local bit   known [SLICES][ROWS];
    local row_t value [SLICES][ROWS];

    function new();
      for (int slice = 0; slice < SLICES; slice++)
        for (int row = 0; row < ROWS; row++) begin
          known[slice][row] = 0;
          value[slice][row] = '0;
        end
    endfunction

    function void write(int slice, int warp, int register_number, row_t data);
      known[slice][row_index(warp, register_number)] = 1;
      value[slice][row_index(warp, register_number)] = data;
    endfunction

    // Row left unchecked
    function void forget(int slice, int warp, int register_number);
      known[slice][row_index(warp, register_number)] = 0;
    endfunction

    function bit is_known(int slice, int warp, int register_number);
      return known[slice][row_index(warp, register_number)];
    endfunction

    function row_t read(int slice, int warp, int register_number);
      return value[slice][row_index(warp, register_number)];
    endfunction

  endclass

  // ====================================================================
  // Operation in flight in one slice
  // ====================================================================

  class pending_operation;
    op_t    op;
    int     serial;
    longint accept_edge;
    bit     bounded;
    bit     checked [SOURCES];
    row_t   allowed [SOURCES][$];

    function new(op_t op, int serial, longint accept_edge, bit bounded);
      this.op          = op;
      this.serial      = serial;
      this.accept_edge = accept_edge;
      this.bounded     = bounded;
      for (int slot = 0; slot < SOURCES; slot++)
        checked[slot] = 0;
    endfunction
  endclass

  // ====================================================================
  // Per-slice order and operand check
  // ====================================================================

  class slice_scoreboard;
    int               slice;
    pending_operation pending [$];
    longint           dispatched;

    function new(int slice);
      this.slice      = slice;
      this.dispatched = 0;
    endfunction

    // Every writeback sampled at or before the accept edge must be seen
    function void accept(op_t op, int serial, longint accept_edge, bit bounded, register_file registers);
      pending_operation entry = new(op, serial, accept_edge, bounded);
      for (int slot = 0; slot < SOURCES; slot++) begin
        if (op_valid(op, slot) && registers.is_known(slice, op_warp(op), op_register(op, slot))) begin
          entry.checked[slot] = 1;
          entry.allowed[slot].push_back(registers.read(slice, op_warp(op), op_register(op, slot)));
        end
      end
      pending.push_back(entry);
    endfunction

    // Later writebacks are allowed too
    function void writeback(int warp, int register_number, row_t data);
      foreach (pending[index])
        if (op_warp(pending[index].op) == warp)
          for (int slot = 0; slot < SOURCES; slot++)
            if (op_valid(pending[index].op, slot) && op_register(pending[index].op, slot) == register_number)
              pending[index].allowed[slot].push_back(data);
    endfunction

    // Row that a reset may have lost
    function void release_slot_checks(int warp, int register_number);
      foreach (pending[index])
        if (op_warp(pending[index].op) == warp)
          for (int slot = 0; slot < SOURCES; slot++)
            if (op_valid(pending[index].op, slot) && op_register(pending[index].op, slot) == register_number)
              pending[index].checked[slot] = 0;
    endfunction

    // Returns an empty string when the dispatch is the expected one. With
    // skipping set, operations ahead of the match may have been dropped.
    function string dispatch(op_t op, operands_t data, bit skipping, output pending_operation entry);
      string problem = "";
      int    found   = -1;
      entry = null;

      if (skipping) begin
        foreach (pending[index])
          if (found < 0 && pending[index].op === op)
            found = index;
        if (found < 0)
          return $sformatf("slice %0d dispatched op %h, which is not in flight", slice, op);
        repeat (found)
          void'(pending.pop_front());
      end

      if (pending.size() == 0)
        return $sformatf("slice %0d dispatched op %h with nothing in flight", slice, op);
      entry = pending.pop_front();
      dispatched++;
      if (entry.op !== op)
        return $sformatf("slice %0d dispatched op %h, expected op %h (serial %0d, accepted at edge %0d)",
                         slice, op, entry.op, entry.serial, entry.accept_edge);

      for (int slot = 0; slot < SOURCES; slot++) begin
        row_t seen = data[256 * slot +: 256];
        if (!op_valid(op, slot)) begin
          if (seen !== '0)
            problem = $sformatf("slice %0d serial %0d slot %0d is not valid but dispatched %h, expected zero",
                                slice, entry.serial, slot, seen);
        end else if (entry.checked[slot]) begin
          bit match = 0;
          foreach (entry.allowed[slot][choice])
            if (seen === entry.allowed[slot][choice])
              match = 1;
          if (!match)
            problem = $sformatf("slice %0d serial %0d slot %0d (warp %0d register %0d) dispatched %h, expected %h%s",
                                slice, entry.serial, slot, op_warp(op), op_register(op, slot), seen,
                                entry.allowed[slot][0],
                                entry.allowed[slot].size() > 1 ? " or a later writeback" : "");
        end
      end
      return problem;
    endfunction

    // Latency limit withdrawn
    function void unbound();
      foreach (pending[index])
        pending[index].bounded = 0;
    endfunction

    function void clear();
      pending.delete();
    endfunction

    function int outstanding();
      return pending.size();
    endfunction
  endclass

  // ====================================================================
  // Cycle model of the slice pipeline
  // ====================================================================

  // One model serves all four slices, because every slice reserves the
  // union of the writeback banks and so makes the same decisions. Cycle k
  // is the interval after edge k. Decisions of cycle k load at edge k+1.
  class slice_timing;
    bit       steal_enable;
    longint   conflict_cycles;
    longint   steal_cycles;
    longint   allocations;

    // dispatches due at the top operand register
    int       predicted_serial [$];
    longint   predicted_edge     [$];

    local op_t    queue_op       [$];
    local int     queue_serial   [$];
    local longint queue_arrival  [$];

    // allocated on arrival, no writeback in its banks
    local bit     clean [int];

    local int     collectors;
    local bit     busy         [MAX_COLLECTORS];
    local op_t    held_op      [MAX_COLLECTORS];
    local int     held_serial  [MAX_COLLECTORS];
    local bit     slot_wanted  [MAX_COLLECTORS][SOURCES];
    local bit     slot_granted [MAX_COLLECTORS][SOURCES];
    local longint slot_loaded  [MAX_COLLECTORS][SOURCES];
    local int     allocate_index;
    local int     oldest_index;

    // credits
    local int     early_credits;
    local int     late_credits;
    local longint early_returns [$];
    local longint late_returns  [$];

    // scheduled changes
    local bit     switch_pending;
    local longint switch_cycle;
    local bit     switch_value;
    longint       switch_cycles [$];
    local bit     clear_pending;
    local longint clear_cycle;
    local bit     event_before;
    local longint event_cycle;
    int           clears_on_event;

    function new(int collectors);
      this.collectors = collectors;
      steal_enable    = 1;
      clears_on_event = 0;
      clear_pending   = 0;
      allocations     = 0;
      reset();
      clear_counts();
    endfunction

    // The members are all values, so a shallow copy is a full one
    function slice_timing copy();
      slice_timing twin = new this;
      return twin;
    endfunction

    // Counts and a scheduled clear survive, because the counters only
    // clear on their own
    function void reset();
      queue_op.delete();
      queue_serial.delete();
      queue_arrival.delete();
      clean.delete();
      predicted_serial.delete();
      predicted_edge.delete();
      early_returns.delete();
      late_returns.delete();
      for (int index = 0; index < MAX_COLLECTORS; index++) begin
        busy[index]      = 0;
        for (int slot = 0; slot < SOURCES; slot++) begin
          slot_wanted[index][slot]  = 0;
          slot_granted[index][slot] = 0;
          slot_loaded[index][slot]  = 0;
        end
      end
      allocate_index  = 0;
      oldest_index    = 0;
      early_credits   = QUEUE_DEPTH;
      late_credits    = QUEUE_DEPTH;
      switch_pending  = 0;
      event_before    = 0;
      event_cycle     = -1;
    endfunction

    function void clear_counts();
      conflict_cycles = 0;
      steal_cycles    = 0;
    endfunction

    // Stealing follows a new value from the given cycle on
    function void schedule_switch(longint cycle, bit value);
      switch_pending = 1;
      switch_cycle   = cycle;
      switch_value   = value;
    endfunction

    // Counters cleared at the given edge. An event of the cycle three
    // edges earlier meets the clear there and is lost.
    function void schedule_clear(longint clear_edge);
      clear_pending = 1;
      clear_cycle   = clear_edge - 2;
    endfunction

    // First change of stealing from the given cycle on, -1 for none
    function longint switched_from(longint cycle);
      foreach (switch_cycles[index])
        if (switch_cycles[index] >= cycle)
          return switch_cycles[index];
      return -1;
    endfunction

    function bit settled();
      return idle() && !switch_pending && !clear_pending && predicted_edge.size() == 0
             && early_credits == QUEUE_DEPTH && late_credits == QUEUE_DEPTH;
    endfunction

    // Accepted at edge E0, so it reaches the slice issue register at E1
    // and can be allocated in cycle E1
    function void arrive(op_t op, int serial, longint cycle);
      queue_op.push_back(op);
      queue_serial.push_back(serial);
      queue_arrival.push_back(cycle);
    endfunction

    // Whether the latency limit of a conflict-free operation applies
    function bit was_clean(int serial);
      bit result = clean.exists(serial) && clean[serial];
      if (clean.exists(serial))
        clean.delete(serial);
      return result;
    endfunction

    function bit idle();
      bit any = 0;
      for (int index = 0; index < collectors; index++)
        any |= busy[index];
      return !any && queue_op.size() == 0;
    endfunction

    local function bit full(int index, longint cycle);
      for (int slot = 0; slot < SOURCES; slot++)
        if (slot_wanted[index][slot] && !(slot_granted[index][slot] && slot_loaded[index][slot] <= cycle))
          return 0;
      return 1;
    endfunction

    // Requests of one collector
    local function void arbitrate(int index, longint cycle, ref bit [BANKS-1:0] taken, output bit conflict, output bit stole, input bit stealing);
      op_t op   = held_op[index];
      int  warp = op_warp(op);
      conflict = 0;
      stole    = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        int chosen = -1;
        for (int slot = 0; slot < SOURCES; slot++)
          if (chosen < 0 && slot_wanted[index][slot] && !slot_granted[index][slot]
              && bank_of(warp, op_register(op, slot)) == bank)
            chosen = slot;
        if (chosen >= 0 && !taken[bank]) begin
          taken[bank] = 1;
          stole |= stealing;
          for (int slot = 0; slot < SOURCES; slot++)
            if (slot_wanted[index][slot] && !slot_granted[index][slot]
                && op_register(op, slot) == op_register(op, chosen)) begin
              slot_granted[index][slot] = 1;
              slot_loaded[index][slot]  = cycle + 4;
            end
        end
      end
      for (int slot = 0; slot < SOURCES; slot++)
        if (slot_wanted[index][slot] && !slot_granted[index][slot])
          conflict = 1;
    endfunction

    // One slice cycle. reserve holds the banks of the writebacks that the
    // top sampled at the edge before the cycle.
    function void step(longint cycle, bit [BANKS-1:0] reserve);
      bit [BANKS-1:0] taken    = reserve;
      bit             conflict = 0;
      bit             stole    = 0;
      int             head     = -1;

      // scheduled changes
      if (switch_pending && cycle >= switch_cycle) begin
        steal_enable   = switch_value;
        switch_pending = 0;
        switch_cycles.push_back(cycle);
      end
      if (clear_pending && cycle >= clear_cycle) begin
        if (event_before && event_cycle == cycle - 1)
          clears_on_event++;
        clear_counts();
        clear_pending = 0;
      end

      // dispatch of the oldest collector
      if (busy[oldest_index] && full(oldest_index, cycle)) begin
        predicted_serial.push_back(held_serial[oldest_index]);
        predicted_edge.push_back(cycle + 2);
        busy[oldest_index] = 0;
        oldest_index       = (oldest_index + 1) % collectors;
      end

      // allocation of the head
      if (queue_op.size() > 0 && !busy[allocate_index]) begin
        op_t op = queue_op.pop_front();
        head                     = allocate_index;
        busy[head]               = 1;
        held_op[head]            = op;
        held_serial[head]        = queue_serial.pop_front();
        clean[held_serial[head]] = queue_arrival.pop_front() == cycle && steal_enable
                                   && (op_banks(op) & reserve) == '0 && op_conflict_free(op);
        for (int slot = 0; slot < SOURCES; slot++) begin
          slot_wanted[head][slot]  = op_valid(op, slot);
          slot_granted[head][slot] = 0;
          slot_loaded[head][slot]  = cycle + 1;
        end
        allocate_index           = (allocate_index + 1) % collectors;
        early_returns.push_back(cycle);
        late_returns.push_back(cycle);
        allocations++;
      end

      // older collectors by age, then the head if it may steal
      for (int age = 0; age < collectors; age++) begin
        int  index = (oldest_index + age) % collectors;
        bit  missed, took;
        if (busy[index] && index != head) begin
          arbitrate(index, cycle, taken, missed, took, 0);
          conflict |= missed;
        end
      end
      if (head >= 0 && steal_enable) begin
        bit missed, took;
        arbitrate(head, cycle, taken, missed, took, 1);
        conflict |= missed;
        stole    |= took;
      end

      conflict_cycles += conflict;
      steal_cycles    += stole;
      event_before     = conflict || stole;
      event_cycle      = cycle;
    endfunction

    // issue_ready after an edge, against the credits with the earliest and
    // the latest returns. Sets held_low when it is low with an early credit.
    function string check_ready(longint at_edge, bit accepted, logic ready, output bit held_low);
      early_credits -= accepted;
      late_credits  -= accepted;
      while (early_returns.size() > 0 && early_returns[0] <= at_edge - RETURN_EARLIEST) begin
        early_credits++;
        void'(early_returns.pop_front());
      end
      while (late_returns.size() > 0 && late_returns[0] <= at_edge - RETURN_LATEST) begin
        late_credits++;
        void'(late_returns.pop_front());
      end
      held_low = ready !== 1'b1 && early_credits >= 1;
      if (ready === 1'b1 && early_credits < 1)
        return $sformatf("issue_ready is high after edge %0d with no credit left", at_edge);
      if (ready !== 1'b1 && late_credits >= 1)
        return $sformatf("issue_ready is low after edge %0d with %0d credits back in every slice", at_edge, late_credits);
      return "";
    endfunction

    // Dispatch seen at the operand ports after an edge (serial -1 for none)
    function string observe(longint seen, int serial, output bit matched);
      matched = 0;
      if (predicted_edge.size() > 0 && predicted_edge[0] < seen) begin
        string problem = $sformatf("serial %0d was due at the operand ports after edge %0d and has not come",
                                   predicted_serial[0], predicted_edge[0]);
        void'(predicted_edge.pop_front());
        void'(predicted_serial.pop_front());
        return problem;
      end
      if (predicted_edge.size() > 0 && predicted_edge[0] == seen) begin
        int due = predicted_serial[0];
        void'(predicted_edge.pop_front());
        void'(predicted_serial.pop_front());
        if (serial < 0)
          return $sformatf("serial %0d was due at the operand ports after edge %0d, none came", due, seen);
        if (serial != due)
          return $sformatf("serial %0d came after edge %0d, the slice model gives serial %0d", serial, seen, due);
        matched = 1;
        return "";
      end
      if (serial >= 0)
        return $sformatf("serial %0d came after edge %0d, the slice model gives edge %0d",
                         serial, seen, predicted_edge.size() > 0 ? predicted_edge[0] : -1);
      return "";
    endfunction
  endclass

  // ====================================================================
  // AXI register map
  // ====================================================================

  localparam logic [31:0] ID_VALUE      = 32'h4D52_4601;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [1:0]  OKAY          = 2'd0;
  localparam logic [1:0]  SLVERR        = 2'd2;

  localparam logic [7:0] ADDRESS_ID            = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL       = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTER_CLEAR = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS        = 8'h0C;
  localparam logic [7:0] ADDRESS_COUNTERS      = 8'h10;

  function automatic logic [7:0] conflicts_address(int slice);
    return 8'(8'h10 + 8 * slice);
  endfunction

  function automatic logic [7:0] steals_address(int slice);
    return 8'(8'h14 + 8 * slice);
  endfunction

  class register_map;
    logic [31:0] control;

    function new();
      reset();
    endfunction

    function void reset();
      control = CONTROL_RESET;
    endfunction

    function bit steal_enable();
      return control[0];
    endfunction

    // Write effect and response
    function logic [1:0] write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes, output bit clear);
      clear = 0;
      case ({address[7:2], 2'b00})
        ADDRESS_CONTROL: begin
          if (strobes[0])
            control[0] = data[0];
          return OKAY;
        end
        ADDRESS_COUNTER_CLEAR: begin
          clear = strobes[0] && data[0];
          return OKAY;
        end
        default:
          return SLVERR;
      endcase
    endfunction

    // Expected read, counters aside
    function logic [1:0] read(logic [7:0] address, bit core_ready, output logic [31:0] data, output bit counter, output int counter_slice, output bit steals);
      logic [7:0] word = {address[7:2], 2'b00};
      counter       = 0;
      counter_slice = 0;
      steals        = 0;
      data          = '0;
      if (word >= ADDRESS_COUNTERS && word < 8'h30) begin
        counter       = 1;
        counter_slice = int'((word - ADDRESS_COUNTERS) >> 3);
        steals        = word[2];
        return OKAY;
      end
      case (word)
        ADDRESS_ID:            data = ID_VALUE;
        ADDRESS_CONTROL:       data = control;
        ADDRESS_COUNTER_CLEAR: data = '0;
        ADDRESS_STATUS:        data = {31'd0, core_ready};
        default:               return SLVERR;
      endcase
      return OKAY;
    endfunction
  endclass

endpackage
