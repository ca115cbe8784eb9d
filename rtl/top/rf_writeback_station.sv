// ----------------------------------------------------------------------
// rf_writeback_station.sv      Writeback register at the lane edge
// ----------------------------------------------------------------------
module rf_writeback_station (
    input  logic         clk,
    input  logic         core_reset_n,

    input  logic         wb_valid,
    input  logic [3:0]   wb_warp,
    input  logic [4:0]   wb_reg,
    input  logic [255:0] wb_data,

    output logic         slice_valid,
    output logic [3:0]   slice_warp,
    output logic [4:0]   slice_reg,
    output logic [255:0] slice_data,
    output logic [3:0]   bank_written,
    output logic         lane_ready
);

    logic       reset_delay_n;
    logic       ready;
    logic       sample;
    logic [1:0] bank;

    // ------------------------------------------------------------------
    // Local copy of rf_ready
    // ------------------------------------------------------------------
    // Built here from the synchronized reset exactly as rf_ready is, so the
    // load enables at the lane edge never wait on a wire across the die.
    always_ff @(posedge clk) begin
        reset_delay_n <= core_reset_n;
        ready         <= core_reset_n & reset_delay_n;
    end

    assign lane_ready = ready;

    // ------------------------------------------------------------------
    // Sample at W0
    // ------------------------------------------------------------------
    assign sample = wb_valid & ready;
    assign bank   = wb_reg[1:0] + wb_warp[1:0];

    always_ff @(posedge clk) begin
        slice_valid  <= sample;
        bank_written <= sample ? 4'b0001 << bank : 4'b0000;
        if (sample) begin
            slice_warp <= wb_warp;
            slice_reg  <= wb_reg;
            slice_data <= wb_data;
        end
    end

endmodule
