// ----------------------------------------------------------------------
// shift_tb.sv                 Scan shift through every chain
// ----------------------------------------------------------------------
`timescale 1ns/10ps

module shift_tb;

`include "params.svh"

    // The stitch caps a chain at 1,000 flops, and the checker wants 64
    // clean bits behind the longest one in either clock
    localparam int AXI_CYCLES  = 1100;
    localparam int CORE_CYCLES = 2 * AXI_CYCLES;

    logic              core_clock = 1'b0;
    logic              axi_clock  = 1'b0;
    logic [CHAINS-1:0] scan_in    = '0;
    wire  [CHAINS-1:0] scan_out;

    string in_bits  [CHAINS];
    string out_bits [CHAINS];

`include "dut.svh"

    // ------------------------------------------------------------------
    // Shift clocks
    // ------------------------------------------------------------------
    // core_clock at 10 ns, axi_clock at 20 ns, rising together
    initial forever begin
        #5 core_clock = 1'b1;
        #5 core_clock = 1'b0;
    end

    initial forever begin
        #5  axi_clock = 1'b1;
        #10 axi_clock = 1'b0;
        #5;
    end

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------
    function automatic string bit_text(logic value);
        case (value)
            1'b0:    return "0";
            1'b1:    return "1";
            default: return "x";
        endcase
    endfunction

    // Each chain is sampled and then driven at the falling edge of its
    // own clock, half a period from the edge that shifts it
    task automatic shift(bit axi, int cycles);
        repeat (cycles) begin
            if (axi) @(negedge axi_clock);
            else     @(negedge core_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (AXI_CHAINS[chain] == axi) begin
                    logic value;
                    value            = 1'($urandom);
                    out_bits[chain]  = {out_bits[chain], bit_text(scan_out[chain])};
                    in_bits[chain]   = {in_bits[chain], bit_text(value)};
                    scan_in[chain]   = value;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------
    initial begin
        string path;
        int    file;

        if (!$value$plusargs("streams=%s", path)) begin
            $fatal(1, "shift_tb: no +streams=FILE");
        end

        fork
            shift(1'b0, CORE_CYCLES);
            if (AXI_CHAINS != '0) shift(1'b1, AXI_CYCLES);
        join

        file = $fopen(path, "w");
        if (file == 0) begin
            $fatal(1, "shift_tb: can't write %s", path);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $fwrite(file, "in %0d %s\n", chain, in_bits[chain]);
            $fwrite(file, "out %0d %s\n", chain, out_bits[chain]);
        end
        $fclose(file);
        $display("shift_tb: %0d chains, %0d core cycles written to %s", CHAINS, CORE_CYCLES, path);
        $finish;
    end

endmodule
