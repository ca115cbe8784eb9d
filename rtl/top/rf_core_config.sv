// ----------------------------------------------------------------------
// rf_core_config.sv      Configuration transfer into the core domain
// ----------------------------------------------------------------------
module rf_core_config #(
    parameter int SLICES = 4
) (
    input  logic              clk,

    input  logic              steal_enable,
    input  logic              clear_request,

    output logic [SLICES-1:0] cfg_steal_en,
    output logic              counter_clear
);

    logic steal_capture;
    logic clear_capture;
    logic clear_delay;

    // ------------------------------------------------------------------
    // Capture from axi_clk
    // ------------------------------------------------------------------
    // axi_clk is divided from clk outside the block with aligned edges, so
    // these are ordinary timed paths. The copies carry no reset because a
    // core reset must not change what the AXI registers hold.
    always_ff @(posedge clk) begin
        steal_capture <= steal_enable;
        clear_capture <= clear_request;
        clear_delay   <= clear_capture;
    end

    // ------------------------------------------------------------------
    // Slice copies
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        cfg_steal_en <= {SLICES{steal_capture}};
    end

    // ------------------------------------------------------------------
    // Clear pulse
    // ------------------------------------------------------------------
    // clear_request is high for one axi_clk cycle, which is two core
    // cycles, so only its first core cycle is passed on.
    assign counter_clear = clear_capture & ~clear_delay;

endmodule
