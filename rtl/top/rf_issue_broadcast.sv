// ----------------------------------------------------------------------
// rf_issue_broadcast.sv      Issue register, slice credits and ready
// ----------------------------------------------------------------------
module rf_issue_broadcast #(
    parameter int SLICES      = 4,
    parameter int QUEUE_DEPTH = 8
) (
    input  logic              clk,
    input  logic              core_reset_n,
    input  logic              scan_en,

    input  logic              issue_valid,
    input  logic [63:0]       issue_op,
    output logic              issue_ready,
    output logic              rf_ready,

    output logic              slice_issue_valid,
    output logic [63:0]       slice_issue_op,
    input  logic [SLICES-1:0] slice_issue_credit
);

    // Assertions hold from a core reset until the next scan shift. Before
    // the reset the state is random, and shift fills the registers with
    // chain data, so no invariant applies until a reset restarts the logic.
    bit checking = 1'b0;

    always_ff @(posedge clk) begin
        if (scan_en !== 1'b0) begin
            checking <= 1'b0;
        end
        else if (!core_reset_n) begin
            checking <= 1'b1;
        end
    end

    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

    localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(QUEUE_DEPTH);

    logic                                reset_delay_n;
    logic                                ready_next;
    logic                                accept;
    logic [SLICES-1:0]                   credit_return;
    logic [SLICES-1:0][COUNT_WIDTH-1:0]  credit_count;
    logic [SLICES-1:0]                   room_if_idle;
    logic [SLICES-1:0]                   room_if_accept;
    logic                                ready_if_idle;
    logic                                ready_if_accept;

    // ------------------------------------------------------------------
    // Block ready
    // ------------------------------------------------------------------
    // rf_ready rises one edge after the slice reset registers release, so
    // the first accepted transfer reaches slices that already run.
    assign ready_next = core_reset_n & reset_delay_n;

    always_ff @(posedge clk) begin
        reset_delay_n <= core_reset_n;
        rf_ready      <= ready_next;
    end

    // ------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------
    assign accept = issue_valid & issue_ready;

    always_ff @(posedge clk) begin
        slice_issue_valid <= accept;
        if (accept) begin
            slice_issue_op <= issue_op;
        end
    end

    // ------------------------------------------------------------------
    // Credit counters
    // ------------------------------------------------------------------
    // The credit logic is held in reset while rf_ready is low. That window
    // lasts until every slice has cleared its queue, so a credit for an
    // operation from before the reset is never counted.
    always_ff @(posedge clk) begin
        if (!rf_ready) begin
            credit_return <= '0;
        end else begin
            credit_return <= slice_issue_credit;
        end
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
        logic [COUNT_WIDTH-1:0] count_returned;

        assign count_returned = credit_count[slice] + COUNT_WIDTH'(credit_return[slice]);

        always_ff @(posedge clk) begin
            if (!rf_ready) begin
                credit_count[slice] <= FULL_COUNT;
            end else begin
                credit_count[slice] <= count_returned - COUNT_WIDTH'(accept);
            end
        end

        assign room_if_idle[slice]   = count_returned >= COUNT_WIDTH'(1);
        assign room_if_accept[slice] = count_returned >= COUNT_WIDTH'(2);

        // Accepted operations minus returned credits never exceed the queue
        credit_range : assert property (
            @(posedge clk) disable iff (rf_ready !== 1'b1 || scan_en !== 1'b0 || !checking)
            credit_count[slice] <= FULL_COUNT
        );
    end

    // ------------------------------------------------------------------
    // Issue ready
    // ------------------------------------------------------------------
    // issue_valid arrives late in the cycle, so both outcomes are formed
    // from registers first and the accept only selects one of them.
    assign ready_if_idle   = ready_next & (&room_if_idle);
    assign ready_if_accept = ready_next & (&room_if_accept);

    always_ff @(posedge clk) begin
        issue_ready <= accept ? ready_if_accept : ready_if_idle;
    end

    issue_ready_needs_rf_ready : assert property (
        @(posedge clk) disable iff (scan_en !== 1'b0 || !checking)
        issue_ready !== 1'b1 || rf_ready === 1'b1
    );

endmodule
