// ----------------------------------------------------------------------
// rf_event_counters.sv      Conflict and steal cycle counters
// ----------------------------------------------------------------------
module rf_event_counters #(
    parameter int SLICES = 4
) (
    input  logic                   clk,
    input  logic                   core_ready,
    input  logic                   clear,

    input  logic [SLICES-1:0]      evt_conflict,
    input  logic [SLICES-1:0]      evt_steal,

    output logic [SLICES-1:0][31:0] conflicts,
    output logic [SLICES-1:0][31:0] steals
);

    logic [SLICES-1:0] conflict_seen;
    logic [SLICES-1:0] steal_seen;

    // ------------------------------------------------------------------
    // Event registers
    // ------------------------------------------------------------------
    // The slice outputs are registered before the adders because they come
    // from up to the full height of the die. The reset follows rf_ready for
    // the same reason as the issue credits.
    always_ff @(posedge clk) begin
        if (!core_ready) begin
            conflict_seen <= '0;
            steal_seen    <= '0;
        end else begin
            conflict_seen <= evt_conflict;
            steal_seen    <= evt_steal;
        end
    end

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_count
        always_ff @(posedge clk) begin
            if (!core_ready || clear) begin
                conflicts[slice] <= '0;
                steals[slice]    <= '0;
            end else begin
                conflicts[slice] <= conflicts[slice] + {31'd0, conflict_seen[slice]};
                steals[slice]    <= steals[slice] + {31'd0, steal_seen[slice]};
            end
        end
    end

endmodule
