// ----------------------------------------------------------------------
// rf_operand_station.sv      Operand register at the lane edge
// ----------------------------------------------------------------------
module rf_operand_station (
    input  logic         clk,
    input  logic         lane_ready,

    input  logic         slice_valid,
    input  logic [63:0]  slice_op,
    input  logic [767:0] slice_data,

    output logic         opnd_valid,
    output logic [63:0]  opnd_op,
    output logic [767:0] opnd_data
);

    logic load;

    // A dispatch is dropped while rf_ready is low. That window covers every
    // cycle in which a slice can still send an operation from before a core
    // reset, and the outputs keep the last dispatch meanwhile.
    assign load = slice_valid & lane_ready;

    always_ff @(posedge clk) begin
        opnd_valid <= load;
        if (load) begin
            opnd_op   <= slice_op;
            opnd_data <= slice_data;
        end
    end

endmodule
