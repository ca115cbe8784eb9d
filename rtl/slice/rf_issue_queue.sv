// ----------------------------------------------------------------------
// rf_issue_queue.sv           Slice issue register and operation queue
// ----------------------------------------------------------------------
module rf_issue_queue (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            issue_valid,
    input  logic [63:0]     issue_op,
    input  logic            head_allocate,
    output logic            head_valid,
    output logic [63:0]     head_op,
    output logic [2:0][1:0] head_bank,
    output logic [2:0]      head_same,
    output logic            issue_credit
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

    localparam int DEPTH         = 8;
    localparam int POINTER_WIDTH = 3;
    localparam int ENTRY_WIDTH   = 64 + 6 + 3;

    logic                     issue_valid_q;
    logic [63:0]              issue_op_q;
    logic [2:0][1:0]          issue_bank;
    logic [2:0]               issue_same;
    logic [ENTRY_WIDTH-1:0]   issue_entry;
    logic [ENTRY_WIDTH-1:0]   head_entry;
    logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
    logic [DEPTH-1:0]         entry_clk;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic                     empty;
    logic                     push;
    logic                     pop;

    // Slice issue register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid_q <= 1'b0;
        end
        else begin
            issue_valid_q <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_op_q <= issue_op;
    end

    // Source banks and duplicate sources
    for (genvar s = 0; s < 3; s++) begin : g_bank
        assign issue_bank[s] = issue_op_q[6*s+5:6*s+4] + issue_op_q[1:0];
    end

    assign issue_same[0] = issue_op_q[9]  && issue_op_q[15] && (issue_op_q[8:4]   == issue_op_q[14:10]);
    assign issue_same[1] = issue_op_q[9]  && issue_op_q[21] && (issue_op_q[8:4]   == issue_op_q[20:16]);
    assign issue_same[2] = issue_op_q[15] && issue_op_q[21] && (issue_op_q[14:10] == issue_op_q[20:16]);

    assign issue_entry = {issue_same, issue_bank, issue_op_q};

    // Queue control
    // The issue register bypasses an empty queue, so an operation can be
    // allocated in the cycle after it arrives.
    assign head_valid = issue_valid_q || !empty;
    assign head_entry = empty ? issue_entry : entry[read_pointer];
    assign pop        = head_allocate && !empty;
    assign push       = issue_valid_q && !(empty && head_allocate);

    assign head_op   = head_entry[63:0];
    assign head_bank = head_entry[69:64];
    assign head_same = head_entry[72:70];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            empty         <= 1'b1;
        end
        else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
                empty <= 1'b0;
            end
            else if (pop && !push) begin
                count <= count - 1'b1;
                empty <= (count == (POINTER_WIDTH+1)'(1));
            end
        end
    end

    // Queue entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry

        rf_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == POINTER_WIDTH'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [ENTRY_WIDTH-1:0] word;

        always_ff @(posedge entry_clk[i]) begin
            word <= issue_entry;
        end

        assign entry[i] = word;

    end

    // Credit return
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_credit <= 1'b0;
        end
        else begin
            issue_credit <= head_allocate;
        end
    end

    // Invariants
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) !(push && !pop && count == (POINTER_WIDTH+1)'(DEPTH)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) !head_allocate || head_valid);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) empty == (count == '0));

endmodule
