// ----------------------------------------------------------------------
// rf_slice.sv                 Register file slice partition
// ----------------------------------------------------------------------
module rf_slice #(
    parameter int NUM_COLLECTORS = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         issue_valid,
    input  logic [63:0]  issue_op,
    output logic         issue_credit,
    output logic         opnd_valid,
    output logic [63:0]  opnd_op,
    output logic [767:0] opnd_data,
    input  logic         wb_valid,
    input  logic [3:0]   wb_warp,
    input  logic [4:0]   wb_reg,
    input  logic [255:0] wb_data,
    input  logic [3:0]   wb_reserve,
    input  logic         cfg_steal_en,
    output logic         evt_conflict,
    output logic         evt_steal,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic                                  rst_n_q;
    logic                                  steal_enable;

    logic                                  head_valid;
    logic [63:0]                           head_op;
    logic [2:0][1:0]                       head_bank;
    logic [2:0]                            head_same;
    logic                                  head_allocate;

    logic [NUM_COLLECTORS-1:0]             allocate;
    logic [2:0]                            allocate_granted;
    logic [NUM_COLLECTORS-1:0][3:0]        collector_grant;
    logic [NUM_COLLECTORS-1:0]             collector_valid;
    logic [NUM_COLLECTORS-1:0]             collector_full;
    logic [NUM_COLLECTORS-1:0][63:0]       collector_op;
    logic [NUM_COLLECTORS-1:0][2:0][255:0] collector_slot;
    logic [NUM_COLLECTORS-1:0][2:0]        collector_unread;
    logic [NUM_COLLECTORS-1:0][3:0]        collector_request;
    logic [NUM_COLLECTORS-1:0][3:0][2:0]   collector_mask;
    logic [NUM_COLLECTORS-1:0][3:0][6:0]   collector_address;
    logic [NUM_COLLECTORS-1:0]             collector_dispatch;
    logic [NUM_COLLECTORS-1:0]             dispatch_pointer;

    logic [3:0]                            write_bank;
    logic                                  write_sram;
    logic [5:0]                            write_address;
    logic [3:0]                            reserved;
    logic [255:0]                          write_data;

    logic [3:0][1:0]                       grant_chip_enable;
    logic [3:0]                            grant_write_enable;
    logic [3:0][5:0]                       grant_address;
    logic [3:0][NUM_COLLECTORS-1:0]        grant_collector;
    logic [3:0][2:0]                       grant_mask;

    logic [3:0]                            read_valid;
    logic [3:0][NUM_COLLECTORS-1:0]        read_collector;
    logic [3:0][2:0]                       read_mask;
    logic [3:0][255:0]                     read_data;

    // Reset and configuration registers
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            steal_enable <= 1'b1;
        end
        else begin
            steal_enable <= cfg_steal_en;
        end
    end

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Issue queue
    rf_issue_queue u_issue_queue (
        .clk           (clk),
        .rst_n         (rst_n_q),
        .scan_en       (scan_en),
        .issue_valid   (issue_valid),
        .issue_op      (issue_op),
        .head_allocate (head_allocate),
        .head_valid    (head_valid),
        .head_op       (head_op),
        .head_bank     (head_bank),
        .head_same     (head_same),
        .issue_credit  (issue_credit)
    );

    // Writeback
    rf_writeback u_writeback (
        .clk           (clk),
        .rst_n         (rst_n_q),
        .scan_en       (scan_en),
        .wb_valid      (wb_valid),
        .wb_warp       (wb_warp),
        .wb_reg        (wb_reg),
        .wb_data       (wb_data),
        .wb_reserve    (wb_reserve),
        .write_bank    (write_bank),
        .write_sram    (write_sram),
        .write_address (write_address),
        .reserved      (reserved),
        .write_data    (write_data)
    );

    // Allocation and arbitration
    rf_bank_arbiter #(
        .NUM_COLLECTORS (NUM_COLLECTORS)
    ) u_arbiter (
        .clk                (clk),
        .rst_n              (rst_n_q),
        .scan_en            (scan_en),
        .steal_enable       (steal_enable),
        .head_valid         (head_valid),
        .head_op            (head_op[21:0]),
        .head_bank          (head_bank),
        .head_same          (head_same),
        .collector_valid    (collector_valid),
        .collector_dispatch (collector_dispatch),
        .dispatch_pointer   (dispatch_pointer),
        .collector_unread   (collector_unread),
        .collector_request  (collector_request),
        .collector_mask     (collector_mask),
        .collector_address  (collector_address),
        .reserved           (reserved),
        .write_bank         (write_bank),
        .write_sram         (write_sram),
        .write_address      (write_address),
        .head_allocate      (head_allocate),
        .allocate           (allocate),
        .allocate_granted   (allocate_granted),
        .collector_grant    (collector_grant),
        .grant_chip_enable  (grant_chip_enable),
        .grant_write_enable (grant_write_enable),
        .grant_address      (grant_address),
        .grant_collector    (grant_collector),
        .grant_mask         (grant_mask),
        .evt_conflict       (evt_conflict),
        .evt_steal          (evt_steal)
    );

    // Banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
        rf_bank #(
            .NUM_COLLECTORS (NUM_COLLECTORS)
        ) u_bank (
            .clk             (clk),
            .rst_n           (rst_n_q),
            .scan_en         (scan_en),
            .chip_enable     (grant_chip_enable[b]),
            .write_enable    (grant_write_enable[b]),
            .address         (grant_address[b]),
            .write_data      (write_data),
            .grant_collector (grant_collector[b]),
            .grant_mask      (grant_mask[b]),
            .read_valid      (read_valid[b]),
            .read_collector  (read_collector[b]),
            .read_mask       (read_mask[b]),
            .read_data       (read_data[b])
        );
    end

    // Operand collectors
    for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : g_collector
        rf_collector #(
            .NUM_COLLECTORS (NUM_COLLECTORS),
            .INDEX          (c)
        ) u_collector (
            .clk              (clk),
            .rst_n            (rst_n_q),
            .scan_en          (scan_en),
            .allocate         (allocate[c]),
            .allocate_op      (head_op),
            .allocate_bank    (head_bank),
            .allocate_same    (head_same),
            .allocate_granted (allocate_granted),
            .dispatch         (collector_dispatch[c]),
            .grant            (collector_grant[c]),
            .read_valid       (read_valid),
            .read_collector   (read_collector),
            .read_mask        (read_mask),
            .read_data        (read_data),
            .valid            (collector_valid[c]),
            .full             (collector_full[c]),
            .op               (collector_op[c]),
            .slot             (collector_slot[c]),
            .unread           (collector_unread[c]),
            .request          (collector_request[c]),
            .request_mask     (collector_mask[c]),
            .request_address  (collector_address[c])
        );
    end

    // Dispatch
    rf_dispatch #(
        .NUM_COLLECTORS (NUM_COLLECTORS)
    ) u_dispatch (
        .clk                (clk),
        .rst_n              (rst_n_q),
        .scan_en            (scan_en),
        .collector_full     (collector_full),
        .collector_op       (collector_op),
        .collector_slot     (collector_slot),
        .dispatch_pointer   (dispatch_pointer),
        .collector_dispatch (collector_dispatch),
        .opnd_valid         (opnd_valid),
        .opnd_op            (opnd_op),
        .opnd_data          (opnd_data)
    );

endmodule
