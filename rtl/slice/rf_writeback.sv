// ----------------------------------------------------------------------
// rf_writeback.sv             Writeback registers and bank reservation
// ----------------------------------------------------------------------
module rf_writeback (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         wb_valid,
    input  logic [3:0]   wb_warp,
    input  logic [4:0]   wb_reg,
    input  logic [255:0] wb_data,
    input  logic [3:0]   wb_reserve,
    output logic [3:0]   write_bank,
    output logic         write_sram,
    output logic [5:0]   write_address,
    output logic [3:0]   reserved,
    output logic [255:0] write_data
);

    logic         valid_q;
    logic [3:0]   reserve_q;
    logic [3:0]   warp_q;
    logic [4:0]   reg_q;
    logic [255:0] data_q;
    logic [1:0]   bank;
    logic         data_clk;

    // Writeback input registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q   <= 1'b0;
            reserve_q <= '0;
        end
        else begin
            valid_q   <= wb_valid;
            reserve_q <= wb_reserve;
        end
    end

    always_ff @(posedge clk) begin
        warp_q <= wb_warp;
        reg_q  <= wb_reg;
        data_q <= wb_data;
    end

    // Bank reservation
    assign bank          = reg_q[1:0] + warp_q[1:0];
    assign write_bank    = valid_q ? (4'b0001 << bank) : 4'b0000;
    assign write_sram    = warp_q[3];
    assign write_address = {warp_q[2:0], reg_q[4:2]};
    assign reserved      = reserve_q | write_bank;

    // Writeback data register
    rf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (valid_q),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        write_data <= data_q;
    end

endmodule
