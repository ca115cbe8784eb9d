// ----------------------------------------------------------------------
// rf_axi_slave.sv      AXI4-Lite configuration and counter registers
// ----------------------------------------------------------------------
module rf_axi_slave #(
    parameter int SLICES = 4
) (
    input  logic                    axi_clk,
    input  logic                    axi_reset_n,

    input  logic                    axi_awvalid,
    output logic                    axi_awready,
    input  logic [7:0]              axi_awaddr,
    input  logic                    axi_wvalid,
    output logic                    axi_wready,
    input  logic [31:0]             axi_wdata,
    input  logic [3:0]              axi_wstrb,
    output logic                    axi_bvalid,
    input  logic                    axi_bready,
    output logic [1:0]              axi_bresp,
    input  logic                    axi_arvalid,
    output logic                    axi_arready,
    input  logic [7:0]              axi_araddr,
    output logic                    axi_rvalid,
    input  logic                    axi_rready,
    output logic [31:0]             axi_rdata,
    output logic [1:0]              axi_rresp,

    output logic                    steal_enable,
    output logic                    clear_request,
    input  logic                    core_ready,
    input  logic [SLICES-1:0][31:0] conflicts,
    input  logic [SLICES-1:0][31:0] steals
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------
    localparam logic [5:0]  WORD_ID       = 6'h00;
    localparam logic [5:0]  WORD_CONTROL  = 6'h01;
    localparam logic [5:0]  WORD_CLEAR    = 6'h02;
    localparam logic [5:0]  WORD_STATUS   = 6'h03;
    localparam logic [5:0]  WORD_COUNTERS = 6'h04;

    localparam logic [31:0] BLOCK_ID      = 32'h4D52_4601;

    logic        write_slverr;
    logic        read_slverr;
    logic        write_address_held;
    logic        write_data_held;
    logic        write_fire;
    logic        write_error;
    logic [5:0]  write_word;
    logic        write_bit0;
    logic        write_strobe0;

    logic        read_accept;
    logic [5:0]  read_word;
    logic [31:0] read_data;
    logic        read_error;

    // ------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------
    // Address and data are taken in either order and held until both are
    // present. The write is done at the next edge, which also raises bvalid.
    assign axi_awready = axi_reset_n & ~write_address_held & ~axi_bvalid;
    assign axi_wready  = axi_reset_n & ~write_data_held & ~axi_bvalid;
    assign write_fire  = write_address_held & write_data_held;

    always_ff @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            write_address_held <= 1'b0;
            write_data_held    <= 1'b0;
            axi_bvalid         <= 1'b0;
            write_slverr       <= 1'b0;
        end else begin
            if (axi_awvalid && axi_awready) begin
                write_address_held <= 1'b1;
            end else if (write_fire) begin
                write_address_held <= 1'b0;
            end

            if (axi_wvalid && axi_wready) begin
                write_data_held <= 1'b1;
            end else if (write_fire) begin
                write_data_held <= 1'b0;
            end

            if (write_fire) begin
                axi_bvalid <= 1'b1;
                write_slverr <= write_error;
            end else if (axi_bready) begin
                axi_bvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (axi_awvalid && axi_awready) begin
            write_word <= axi_awaddr[7:2];
        end
        // Every writable bit is in byte 0
        if (axi_wvalid && axi_wready) begin
            write_bit0    <= axi_wdata[0];
            write_strobe0 <= axi_wstrb[0];
        end
    end

    // ------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------
    assign write_error = (write_word != WORD_CONTROL) && (write_word != WORD_CLEAR);

    always_ff @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            steal_enable  <= 1'b1;
            clear_request <= 1'b0;
        end else begin
            clear_request <= write_fire && (write_word == WORD_CLEAR) && write_strobe0 && write_bit0;
            if (write_fire && (write_word == WORD_CONTROL) && write_strobe0) begin
                steal_enable <= write_bit0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------
    // The counters and STATUS come from the core domain and are sampled at
    // the edge that accepts the read address.
    assign axi_arready = axi_reset_n & ~axi_rvalid;
    assign read_accept = axi_arvalid & axi_arready;
    assign read_word   = axi_araddr[7:2];

    always_comb begin
        read_data  = '0;
        read_error = 1'b0;
        case (read_word)
            WORD_ID:      read_data = BLOCK_ID;
            WORD_CONTROL: read_data = {31'd0, steal_enable};
            WORD_CLEAR:   read_data = '0;
            WORD_STATUS:  read_data = {31'd0, core_ready};
            default:      read_error = read_word >= WORD_COUNTERS + 6'(2 * SLICES);
        endcase
        for (int slice = 0; slice < SLICES; slice++) begin
            if (core_ready && read_word == WORD_COUNTERS + 6'(2 * slice)) begin
                read_data = conflicts[slice];
            end
            if (core_ready && read_word == WORD_COUNTERS + 6'(2 * slice + 1)) begin
                read_data = steals[slice];
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_reset_n) begin
            axi_rvalid  <= 1'b0;
            read_slverr <= 1'b0;
        end else if (read_accept) begin
            axi_rvalid  <= 1'b1;
            read_slverr <= read_error;
        end else if (axi_rready) begin
            axi_rvalid <= 1'b0;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (read_accept) begin
            axi_rdata <= read_data;
        end
    end

    // ------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------
    // Only OKAY (0) and SLVERR (2) are returned, so bit 0 is tied low
    assign axi_bresp = {write_slverr, 1'b0};
    assign axi_rresp = {read_slverr, 1'b0};

endmodule
