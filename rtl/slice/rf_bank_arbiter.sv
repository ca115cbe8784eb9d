// ----------------------------------------------------------------------
// rf_bank_arbiter.sv          Allocation and bank arbitration
// ----------------------------------------------------------------------
module rf_bank_arbiter #(
    parameter int NUM_COLLECTORS = 4
) (
    input  logic                                     clk,
    input  logic                                     rst_n,
    input  logic                                     scan_en,
    input  logic                                     steal_enable,
    input  logic                                     head_valid,
    input  logic [21:0]                              head_op,
    input  logic [2:0][1:0]                          head_bank,
    input  logic [2:0]                               head_same,
    input  logic [NUM_COLLECTORS-1:0]                collector_valid,
    input  logic [NUM_COLLECTORS-1:0]                collector_dispatch,
    input  logic [NUM_COLLECTORS-1:0]                dispatch_pointer,
    input  logic [NUM_COLLECTORS-1:0][2:0]           collector_unread,
    input  logic [NUM_COLLECTORS-1:0][3:0]           collector_request,
    input  logic [NUM_COLLECTORS-1:0][3:0][2:0]      collector_mask,
    input  logic [NUM_COLLECTORS-1:0][3:0][6:0]      collector_address,
    input  logic [3:0]                               reserved,
    input  logic [3:0]                               write_bank,
    input  logic                                     write_sram,
    input  logic [5:0]                               write_address,
    output logic                                     head_allocate,
    output logic [NUM_COLLECTORS-1:0]                allocate,
    output logic [2:0]                               allocate_granted,
    output logic [NUM_COLLECTORS-1:0][3:0]           collector_grant,
    output logic [3:0][1:0]                          grant_chip_enable,
    output logic [3:0]                               grant_write_enable,
    output logic [3:0][5:0]                          grant_address,
    output logic [3:0][NUM_COLLECTORS-1:0]           grant_collector,
    output logic [3:0][2:0]                          grant_mask,
    output logic                                     evt_conflict,
    output logic                                     evt_steal
);

    // Assertions hold from a core reset until the next scan shift. Before
    // the reset the state is random, and shift fills the registers with
    // chain data, so no invariant applies until a reset restarts the logic.
    bit checking = 1'b0;

    always_ff @(posedge clk) begin
        if (scan_en !== 1'b0) begin
            checking <= 1'b0;
        end
        else if (!rst_n) begin
            checking <= 1'b1;
        end
    end

    logic [NUM_COLLECTORS-1:0]           allocate_pointer;
    logic                                target_free;
    logic [2:0]                          head_source_valid;
    logic [2:0][4:0]                     head_source_register;
    logic [3:0]                          head_request;
    logic [3:0][2:0]                     head_mask;
    logic [3:0][6:0]                     head_address;
    logic [3:0]                          head_grant;
    logic [NUM_COLLECTORS-1:0]           older_half;
    logic [3:0][NUM_COLLECTORS-1:0]      bank_request;
    logic [3:0][NUM_COLLECTORS-1:0]      bank_grant;
    logic [3:0]                          read_grant;
    logic [3:0][6:0]                     read_address;
    logic [3:0][2:0]                     read_mask;
    logic [NUM_COLLECTORS-1:0]           collector_left;
    logic [3:0]                          bank_busy;
    logic                                head_split;
    logic                                head_left;
    logic                                conflict;

    // Allocation
    // The ring is allocated in order, so the collector at the allocation
    // pointer is the only candidate.
    assign target_free   = !(|(allocate_pointer & collector_valid)) || (|(allocate_pointer & collector_dispatch));
    assign head_allocate = head_valid && target_free;
    assign allocate      = head_allocate ? allocate_pointer : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            allocate_pointer <= NUM_COLLECTORS'(1);
        end
        else if (head_allocate) begin
            allocate_pointer <= {allocate_pointer[NUM_COLLECTORS-2:0], allocate_pointer[NUM_COLLECTORS-1]};
        end
    end

    // Head requests
    assign head_source_valid    = {head_op[21], head_op[15], head_op[9]};
    assign head_source_register = {head_op[20:16], head_op[14:10], head_op[8:4]};

    rf_slot_request u_head_request (
        .pending         (head_source_valid),
        .bank            (head_bank),
        .same            (head_same),
        .warp            (head_op[3:0]),
        .register_number (head_source_register),
        .request         (head_request),
        .mask            (head_mask),
        .address         (head_address)
    );

    // Collectors from the dispatch pointer onwards are the older ones
    for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_older
        assign older_half[c] = |dispatch_pointer[c:0];
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank

        logic [NUM_COLLECTORS-1:0] upper;
        logic [NUM_COLLECTORS-1:0] candidates;
        logic [NUM_COLLECTORS-1:0] oldest;

        for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_request
            assign bank_request[b][c] = collector_request[c][b];
        end

        // Oldest requesting collector
        assign upper      = bank_request[b] & older_half;
        assign candidates = (|upper) ? upper : bank_request[b];

        assign oldest[0] = candidates[0];
        for (genvar c = 1; c < NUM_COLLECTORS; c++) begin : g_oldest
            assign oldest[c] = candidates[c] && !(|candidates[c-1:0]);
        end

        // Writeback, then the oldest collector, then the head
        assign bank_busy[b]  = reserved[b] || (|bank_request[b]);
        assign bank_grant[b] = reserved[b] ? '0 : oldest;
        assign head_grant[b] = steal_enable && head_allocate && !bank_busy[b] && head_request[b];
        assign read_grant[b] = (|bank_grant[b]) || head_grant[b];

        always_comb begin
            read_address[b] = head_grant[b] ? head_address[b] : '0;
            read_mask[b]    = head_grant[b] ? head_mask[b] : '0;
            for (int c = 0; c < NUM_COLLECTORS; c++) begin
                read_address[b] = read_address[b] | (bank_grant[b][c] ? collector_address[c][b] : '0);
                read_mask[b]    = read_mask[b] | (bank_grant[b][c] ? collector_mask[c][b] : '0);
            end
        end

        // Grant register
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                grant_chip_enable[b]  <= '0;
                grant_write_enable[b] <= 1'b0;
            end
            else begin
                grant_chip_enable[b][0] <= (write_bank[b] && !write_sram) || (read_grant[b] && !read_address[b][6]);
                grant_chip_enable[b][1] <= (write_bank[b] && write_sram) || (read_grant[b] && read_address[b][6]);
                grant_write_enable[b]   <= write_bank[b];
            end
        end

        always_ff @(posedge clk) begin
            grant_address[b]   <= write_bank[b] ? write_address : read_address[b][5:0];
            grant_collector[b] <= bank_grant[b] | (head_grant[b] ? allocate_pointer : '0);
            grant_mask[b]      <= read_mask[b];
        end

        // Invariants
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) ({write_bank[b], head_grant[b], bank_grant[b]} & ({write_bank[b], head_grant[b], bank_grant[b]} - 1'b1)) == '0);
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) !write_bank[b] || reserved[b]);

    end

    // Grants seen by each collector
    for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_collector

        logic [2:0] granted_now;

        for (genvar b = 0; b < 4; b++) begin : g_grant
            assign collector_grant[c][b] = bank_grant[b][c];
        end

        for (genvar s = 0; s < 3; s++) begin : g_slot
            assign granted_now[s] = |(collector_grant[c] & {collector_mask[c][3][s], collector_mask[c][2][s], collector_mask[c][1][s], collector_mask[c][0][s]});
        end

        assign collector_left[c] = |(collector_unread[c] & ~granted_now);

    end

    // Slots read by stealing
    for (genvar s = 0; s < 3; s++) begin : g_stolen
        assign allocate_granted[s] = |(head_grant & {head_mask[3][s], head_mask[2][s], head_mask[1][s], head_mask[0][s]});
    end

    // Events
    // A head source is left unread when its bank is busy, or when another
    // register of the head takes the same bank. This is worked out from the
    // requests rather than the grants to keep the path short.
    assign head_split = (head_source_valid[0] && head_source_valid[1] && head_bank[0] == head_bank[1] && !head_same[0])
                     || (head_source_valid[0] && head_source_valid[2] && head_bank[0] == head_bank[2] && !head_same[1])
                     || (head_source_valid[1] && head_source_valid[2] && head_bank[1] == head_bank[2] && !head_same[2]);
    assign head_left  = steal_enable && head_allocate && (head_split || (|(head_request & bank_busy)));
    assign conflict  = (|collector_left) || head_left;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evt_conflict <= 1'b0;
            evt_steal    <= 1'b0;
        end
        else begin
            evt_conflict <= conflict;
            evt_steal    <= |head_grant;
        end
    end

    // Invariants
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) (allocate_pointer != '0) && ((allocate_pointer & (allocate_pointer - 1'b1)) == '0));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) !(|(allocate_pointer & collector_valid)) || (&collector_valid));

endmodule
