// ----------------------------------------------------------------------
// rf_bank.sv                  Register bank of two SRAMs
// ----------------------------------------------------------------------
module rf_bank #(
    parameter int NUM_COLLECTORS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic [1:0]                chip_enable,
    input  logic                      write_enable,
    input  logic [5:0]                address,
    input  logic [255:0]              write_data,
    input  logic [NUM_COLLECTORS-1:0] grant_collector,
    input  logic [2:0]                grant_mask,
    output logic                      read_valid,
    output logic [NUM_COLLECTORS-1:0] read_collector,
    output logic [2:0]                read_mask,
    output logic [255:0]              read_data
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

    logic [1:0]                sram_clk;
    logic [1:0][255:0]         sram_data;
    logic                      access_valid;
    logic                      access_select;
    logic [NUM_COLLECTORS-1:0] access_collector;
    logic [2:0]                access_mask;
    logic                      read_clk;

    // SRAMs
    // Each SRAM clock is gated by its own registered chip enable, so the
    // only edge that reaches the macro is the one at which it captures.
    for (genvar i = 0; i < 2; i++) begin : g_sram

        rf_clock_gate u_sram_gate (
            .clk         (clk),
            .enable      (chip_enable[i]),
            .test_enable (scan_en),
            .gated_clk   (sram_clk[i])
        );

        rf_sram u_sram (
            .clk          (sram_clk[i]),
            .chip_enable  (chip_enable[i]),
            .write_enable (write_enable),
            .address      (address),
            .write_data   (write_data),
            .read_data    (sram_data[i])
        );

    end

    // Read tag during the SRAM access
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
        end
        else begin
            access_valid <= |chip_enable && !write_enable;
        end
    end

    always_ff @(posedge clk) begin
        access_select    <= chip_enable[1];
        access_collector <= grant_collector;
        access_mask      <= grant_mask;
    end

    // Bank read register
    rf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= sram_data[access_select];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end
        else begin
            read_valid <= access_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_collector <= access_collector;
        read_mask      <= access_mask;
    end

    // Invariants
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) chip_enable != 2'b11);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checking) !write_enable || (chip_enable != 2'b00));

endmodule
