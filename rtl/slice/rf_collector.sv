// ----------------------------------------------------------------------
// rf_collector.sv             Operand collector with three slots
// ----------------------------------------------------------------------
module rf_collector #(
    parameter int NUM_COLLECTORS = 4,
    parameter int INDEX          = 0
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,
    input  logic                           allocate,
    input  logic [63:0]                    allocate_op,
    input  logic [2:0][1:0]                allocate_bank,
    input  logic [2:0]                     allocate_same,
    input  logic [2:0]                     allocate_granted,
    input  logic                           dispatch,
    input  logic [3:0]                     grant,
    input  logic [3:0]                     read_valid,
    input  logic [3:0][NUM_COLLECTORS-1:0] read_collector,
    input  logic [3:0][2:0]                read_mask,
    input  logic [3:0][255:0]              read_data,
    output logic                           valid,
    output logic                           full,
    output logic [63:0]                    op,
    output logic [2:0][255:0]              slot,
    output logic [2:0]                     unread,
    output logic [3:0]                     request,
    output logic [3:0][2:0]                request_mask,
    output logic [3:0][6:0]                request_address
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

    logic            op_clk;
    logic [2:0][1:0] bank;
    logic [2:0]      same;
    logic [2:0]      source_valid;
    logic [2:0][4:0] source_register;
    logic [2:0]      granted;
    logic [2:0]      granted_now;
    logic [2:0]      loaded;
    logic [2:0]      load;
    logic [2:0]      slot_clk;

    // Operation word
    rf_clock_gate u_op_gate (
        .clk         (clk),
        .enable      (allocate),
        .test_enable (scan_en),
        .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
        op   <= allocate_op;
        bank <= allocate_bank;
        same <= allocate_same;
    end

    assign source_valid    = {op[21], op[15], op[9]};
    assign source_register = {op[20:16], op[14:10], op[8:4]};

    // Read requests
    assign unread = {3{valid}} & source_valid & ~granted;

    rf_slot_request u_request (
        .pending         (unread),
        .bank            (bank),
        .same            (same),
        .warp            (op[3:0]),
        .register_number (source_register),
        .request         (request),
        .mask            (request_mask),
        .address         (request_address)
    );

    for (genvar s = 0; s < 3; s++) begin : g_granted
        assign granted_now[s] = |(grant & {request_mask[3][s], request_mask[2][s], request_mask[1][s], request_mask[0][s]});
    end

    // Slot loads from the bank read registers
    for (genvar s = 0; s < 3; s++) begin : g_slot

        logic [3:0]   hit;
        logic [255:0] data;

        for (genvar b = 0; b < 4; b++) begin : g_hit
            assign hit[b] = read_valid[b] && read_collector[b][INDEX] && read_mask[b][s];
        end

        assign load[s] = |hit;

        rf_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (load[s]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk[s])
        );

        always_ff @(posedge slot_clk[s]) begin
            data <= read_data[bank[s]];
        end

        assign slot[s] = data;

    end

    assign full = valid && &(~source_valid | loaded);

    // Collector state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid   <= 1'b0;
            granted <= '0;
            loaded  <= '0;
        end
        else if (allocate) begin
            valid   <= 1'b1;
            granted <= allocate_granted;
            loaded  <= '0;
        end
        else begin
            if (dispatch) begin
                valid <= 1'b0;
            end
            granted <= granted | granted_now;
            loaded  <= loaded | load;
        end
    end

    // Invariants
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) !allocate || !valid || dispatch);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) !dispatch || full);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) (load & loaded) == '0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) (granted_now & granted) == '0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) !allocate || (load == '0));

endmodule
