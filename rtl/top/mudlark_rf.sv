// ----------------------------------------------------------------------
// mudlark_rf.sv      Mudlark-RF top level
// ----------------------------------------------------------------------
module mudlark_rf (
    input  logic         clk,
    input  logic         axi_clk,
    input  logic         rst_n,
    input  logic         axi_rst_n,
    output logic         rf_ready,

    input  logic         issue_valid,
    input  logic [63:0]  issue_op,
    output logic         issue_ready,
    output logic         opnd0_valid,
    output logic [63:0]  opnd0_op,
    output logic [767:0] opnd0_data,
    output logic         opnd1_valid,
    output logic [63:0]  opnd1_op,
    output logic [767:0] opnd1_data,
    output logic         opnd2_valid,
    output logic [63:0]  opnd2_op,
    output logic [767:0] opnd2_data,
    output logic         opnd3_valid,
    output logic [63:0]  opnd3_op,
    output logic [767:0] opnd3_data,
    input  logic         wb0_valid,
    input  logic [3:0]   wb0_warp,
    input  logic [4:0]   wb0_reg,
    input  logic [255:0] wb0_data,
    input  logic         wb1_valid,
    input  logic [3:0]   wb1_warp,
    input  logic [4:0]   wb1_reg,
    input  logic [255:0] wb1_data,
    input  logic         wb2_valid,
    input  logic [3:0]   wb2_warp,
    input  logic [4:0]   wb2_reg,
    input  logic [255:0] wb2_data,
    input  logic         wb3_valid,
    input  logic [3:0]   wb3_warp,
    input  logic [4:0]   wb3_reg,
    input  logic [255:0] wb3_data,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [7:0]   axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [7:0]   axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    input  logic         scan_en,
    input  logic [37:0]  scan_in,
    output logic [37:0]  scan_out
);

    localparam int SLICES = 4;

    logic                       core_reset_n;
    logic                       axi_reset_n;
    logic [SLICES-1:0]          slice_reset_n;

    logic                       slice_issue_valid;
    logic [63:0]                slice_issue_op;
    logic [SLICES-1:0]          slice_issue_credit;

    logic [SLICES-1:0]          slice_opnd_valid;
    logic [SLICES-1:0][63:0]    slice_opnd_op;
    logic [SLICES-1:0][767:0]   slice_opnd_data;
    logic [SLICES-1:0]          station_opnd_valid;
    logic [SLICES-1:0][63:0]    station_opnd_op;
    logic [SLICES-1:0][767:0]   station_opnd_data;

    logic [SLICES-1:0]          port_wb_valid;
    logic [SLICES-1:0][3:0]     port_wb_warp;
    logic [SLICES-1:0][4:0]     port_wb_reg;
    logic [SLICES-1:0][255:0]   port_wb_data;
    logic [SLICES-1:0]          slice_wb_valid;
    logic [SLICES-1:0][3:0]     slice_wb_warp;
    logic [SLICES-1:0][4:0]     slice_wb_reg;
    logic [SLICES-1:0][255:0]   slice_wb_data;
    logic [SLICES-1:0][3:0]     bank_written;
    logic [SLICES-1:0]          lane_ready;
    logic [3:0]                 wb_reserve;

    logic [SLICES-1:0]          cfg_steal_en;
    logic [SLICES-1:0]          evt_conflict;
    logic [SLICES-1:0]          evt_steal;
    logic                       steal_enable;
    logic                       clear_request;
    logic                       counter_clear;
    logic [SLICES-1:0][31:0]    conflicts;
    logic [SLICES-1:0][31:0]    steals;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    rf_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (core_reset_n)
    );

    rf_reset_sync u_axi_reset_sync (
        .clk         (axi_clk),
        .reset_in_n  (axi_rst_n),
        .reset_out_n (axi_reset_n)
    );

    // One register per slice, placed beside it. The slice registers its
    // reset once more, so every slice leaves reset at the same edge.
    always_ff @(posedge clk) begin
        slice_reset_n <= {SLICES{core_reset_n}};
    end

    // ------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------
    rf_issue_broadcast #(
        .SLICES      (SLICES),
        .QUEUE_DEPTH (8)
    ) u_issue_broadcast (
        .clk                (clk),
        .core_reset_n       (core_reset_n),
        .scan_en            (scan_en),
        .issue_valid        (issue_valid),
        .issue_op           (issue_op),
        .issue_ready        (issue_ready),
        .rf_ready           (rf_ready),
        .slice_issue_valid  (slice_issue_valid),
        .slice_issue_op     (slice_issue_op),
        .slice_issue_credit (slice_issue_credit)
    );

    // ------------------------------------------------------------------
    // Lane ports
    // ------------------------------------------------------------------
    assign opnd0_valid = station_opnd_valid[0];
    assign opnd0_op    = station_opnd_op[0];
    assign opnd0_data  = station_opnd_data[0];

    assign opnd1_valid = station_opnd_valid[1];
    assign opnd1_op    = station_opnd_op[1];
    assign opnd1_data  = station_opnd_data[1];

    assign opnd2_valid = station_opnd_valid[2];
    assign opnd2_op    = station_opnd_op[2];
    assign opnd2_data  = station_opnd_data[2];

    assign opnd3_valid = station_opnd_valid[3];
    assign opnd3_op    = station_opnd_op[3];
    assign opnd3_data  = station_opnd_data[3];

    assign port_wb_valid[0] = wb0_valid;
    assign port_wb_warp[0]  = wb0_warp;
    assign port_wb_reg[0]   = wb0_reg;
    assign port_wb_data[0]  = wb0_data;

    assign port_wb_valid[1] = wb1_valid;
    assign port_wb_warp[1]  = wb1_warp;
    assign port_wb_reg[1]   = wb1_reg;
    assign port_wb_data[1]  = wb1_data;

    assign port_wb_valid[2] = wb2_valid;
    assign port_wb_warp[2]  = wb2_warp;
    assign port_wb_reg[2]   = wb2_reg;
    assign port_wb_data[2]  = wb2_data;

    assign port_wb_valid[3] = wb3_valid;
    assign port_wb_warp[3]  = wb3_warp;
    assign port_wb_reg[3]   = wb3_reg;
    assign port_wb_data[3]  = wb3_data;

    // ------------------------------------------------------------------
    // Lane edge stations
    // ------------------------------------------------------------------
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_lane
        rf_operand_station u_operand_station (
            .clk           (clk),
            .lane_ready    (lane_ready[slice]),
            .slice_valid   (slice_opnd_valid[slice]),
            .slice_op      (slice_opnd_op[slice]),
            .slice_data    (slice_opnd_data[slice]),
            .opnd_valid    (station_opnd_valid[slice]),
            .opnd_op       (station_opnd_op[slice]),
            .opnd_data     (station_opnd_data[slice])
        );

        rf_writeback_station u_writeback_station (
            .clk          (clk),
            .core_reset_n (core_reset_n),
            .wb_valid     (port_wb_valid[slice]),
            .wb_warp      (port_wb_warp[slice]),
            .wb_reg       (port_wb_reg[slice]),
            .wb_data      (port_wb_data[slice]),
            .slice_valid  (slice_wb_valid[slice]),
            .slice_warp   (slice_wb_warp[slice]),
            .slice_reg    (slice_wb_reg[slice]),
            .slice_data   (slice_wb_data[slice]),
            .bank_written (bank_written[slice]),
            .lane_ready   (lane_ready[slice])
        );
    end

    // Every slice reserves the banks of all four writeback ports, in the
    // cycle in which its own writeback register loads, to stay in step.
    assign wb_reserve = bank_written[0] | bank_written[1] | bank_written[2] | bank_written[3];

    // ------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------
    rf_slice u_slice0 (
        .clk          (clk),
        .rst_n        (slice_reset_n[0]),
        .issue_valid  (slice_issue_valid),
        .issue_op     (slice_issue_op),
        .issue_credit (slice_issue_credit[0]),
        .opnd_valid   (slice_opnd_valid[0]),
        .opnd_op      (slice_opnd_op[0]),
        .opnd_data    (slice_opnd_data[0]),
        .wb_valid     (slice_wb_valid[0]),
        .wb_warp      (slice_wb_warp[0]),
        .wb_reg       (slice_wb_reg[0]),
        .wb_data      (slice_wb_data[0]),
        .wb_reserve   (wb_reserve),
        .cfg_steal_en (cfg_steal_en[0]),
        .evt_conflict (evt_conflict[0]),
        .evt_steal    (evt_steal[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:0]),
        .scan_out     (scan_out[7:0])
    );

    rf_slice u_slice1 (
        .clk          (clk),
        .rst_n        (slice_reset_n[1]),
        .issue_valid  (slice_issue_valid),
        .issue_op     (slice_issue_op),
        .issue_credit (slice_issue_credit[1]),
        .opnd_valid   (slice_opnd_valid[1]),
        .opnd_op      (slice_opnd_op[1]),
        .opnd_data    (slice_opnd_data[1]),
        .wb_valid     (slice_wb_valid[1]),
        .wb_warp      (slice_wb_warp[1]),
        .wb_reg       (slice_wb_reg[1]),
        .wb_data      (slice_wb_data[1]),
        .wb_reserve   (wb_reserve),
        .cfg_steal_en (cfg_steal_en[1]),
        .evt_conflict (evt_conflict[1]),
        .evt_steal    (evt_steal[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:8]),
        .scan_out     (scan_out[15:8])
    );

    rf_slice u_slice2 (
        .clk          (clk),
        .rst_n        (slice_reset_n[2]),
        .issue_valid  (slice_issue_valid),
        .issue_op     (slice_issue_op),
        .issue_credit (slice_issue_credit[2]),
        .opnd_valid   (slice_opnd_valid[2]),
        .opnd_op      (slice_opnd_op[2]),
        .opnd_data    (slice_opnd_data[2]),
        .wb_valid     (slice_wb_valid[2]),
        .wb_warp      (slice_wb_warp[2]),
        .wb_reg       (slice_wb_reg[2]),
        .wb_data      (slice_wb_data[2]),
        .wb_reserve   (wb_reserve),
        .cfg_steal_en (cfg_steal_en[2]),
        .evt_conflict (evt_conflict[2]),
        .evt_steal    (evt_steal[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:16]),
        .scan_out     (scan_out[23:16])
    );

    rf_slice u_slice3 (
        .clk          (clk),
        .rst_n        (slice_reset_n[3]),
        .issue_valid  (slice_issue_valid),
        .issue_op     (slice_issue_op),
        .issue_credit (slice_issue_credit[3]),
        .opnd_valid   (slice_opnd_valid[3]),
        .opnd_op      (slice_opnd_op[3]),
        .opnd_data    (slice_opnd_data[3]),
        .wb_valid     (slice_wb_valid[3]),
        .wb_warp      (slice_wb_warp[3]),
        .wb_reg       (slice_wb_reg[3]),
        .wb_data      (slice_wb_data[3]),
        .wb_reserve   (wb_reserve),
        .cfg_steal_en (cfg_steal_en[3]),
        .evt_conflict (evt_conflict[3]),
        .evt_steal    (evt_steal[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:24]),
        .scan_out     (scan_out[31:24])
    );

    // Chains 32 to 37 are the top's own and are stitched after placement
    assign scan_out[37:32] = '0;

    // ------------------------------------------------------------------
    // Configuration and counters
    // ------------------------------------------------------------------
    rf_axi_slave #(
        .SLICES (SLICES)
    ) u_axi_slave (
        .axi_clk       (axi_clk),
        .axi_reset_n   (axi_reset_n),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_awaddr    (axi_awaddr),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_bresp     (axi_bresp),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_araddr    (axi_araddr),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .steal_enable  (steal_enable),
        .clear_request (clear_request),
        .core_ready    (rf_ready),
        .conflicts     (conflicts),
        .steals        (steals)
    );

    rf_core_config #(
        .SLICES (SLICES)
    ) u_core_config (
        .clk           (clk),
        .steal_enable  (steal_enable),
        .clear_request (clear_request),
        .cfg_steal_en  (cfg_steal_en),
        .counter_clear (counter_clear)
    );

    rf_event_counters #(
        .SLICES (SLICES)
    ) u_event_counters (
        .clk          (clk),
        .core_ready   (rf_ready),
        .clear        (counter_clear),
        .evt_conflict (evt_conflict),
        .evt_steal    (evt_steal),
        .conflicts    (conflicts),
        .steals       (steals)
    );

endmodule
