// ----------------------------------------------------------------------
// rf_dispatch.sv              In-order dispatch and dispatch register
// ----------------------------------------------------------------------
module rf_dispatch #(
    parameter int NUM_COLLECTORS = 4
) (
    input  logic                                 clk,
    input  logic                                 rst_n,
    input  logic                                 scan_en,
    input  logic [NUM_COLLECTORS-1:0]            collector_full,
    input  logic [NUM_COLLECTORS-1:0][63:0]      collector_op,
    input  logic [NUM_COLLECTORS-1:0][2:0][255:0] collector_slot,
    output logic [NUM_COLLECTORS-1:0]            dispatch_pointer,
    output logic [NUM_COLLECTORS-1:0]            collector_dispatch,
    output logic                                 opnd_valid,
    output logic [63:0]                          opnd_op,
    output logic [767:0]                         opnd_data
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

    logic                                  dispatch;
    logic [NUM_COLLECTORS-1:0][2:0]        slot_select;
    logic [63:0]                           selected_op;
    logic [2:0][255:0]                     selected_data;
    logic                                  dispatch_clk;

    // Oldest collector, when full
    assign dispatch           = |(dispatch_pointer & collector_full);
    assign collector_dispatch = dispatch ? dispatch_pointer : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dispatch_pointer <= NUM_COLLECTORS'(1);
        end
        else if (dispatch) begin
            dispatch_pointer <= {dispatch_pointer[NUM_COLLECTORS-2:0], dispatch_pointer[NUM_COLLECTORS-1]};
        end
    end

    // Operand select, zero for a source that is not valid
    for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_select
        assign slot_select[c] = {3{dispatch_pointer[c]}} & {collector_op[c][21], collector_op[c][15], collector_op[c][9]};
    end

    always_comb begin
        selected_op   = '0;
        selected_data = '0;
        for (int c = 0; c < NUM_COLLECTORS; c++) begin
            selected_op = selected_op | (dispatch_pointer[c] ? collector_op[c] : '0);
            for (int s = 0; s < 3; s++) begin
                selected_data[s] = selected_data[s] | (slot_select[c][s] ? collector_slot[c][s] : '0);
            end
        end
    end

    // Dispatch register
    // The operation word is cleared in reset, so every slice shows the same
    // word before its first dispatch. Its gate is therefore open in reset.
    rf_clock_gate u_dispatch_gate (
        .clk         (clk),
        .enable      (dispatch || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
        if (!rst_n) begin
            opnd_op <= '0;
        end
        else begin
            opnd_op <= selected_op;
        end
    end

    always_ff @(posedge dispatch_clk) begin
        opnd_data <= selected_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            opnd_valid <= 1'b0;
        end
        else begin
            opnd_valid <= dispatch;
        end
    end

    // Invariants
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) (dispatch_pointer != '0) && ((dispatch_pointer & (dispatch_pointer - 1'b1)) == '0));

endmodule
