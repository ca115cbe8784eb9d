// ----------------------------------------------------------------------
// rf_slot_request.sv          Per-bank read request of one operation
// ----------------------------------------------------------------------
module rf_slot_request (
    input  logic [2:0]      pending,
    input  logic [2:0][1:0] bank,
    input  logic [2:0]      same,
    input  logic [3:0]      warp,
    input  logic [2:0][4:0] register_number,
    output logic [3:0]      request,
    output logic [3:0][2:0] mask,
    output logic [3:0][6:0] address
);

    logic [3:0][2:0] hit;
    logic [3:0][2:0] first;
    logic [2:0][6:0] slot_address;

    // Row address of each slot
    for (genvar s = 0; s < 3; s++) begin : g_slot
        assign slot_address[s] = {warp[3], warp[2:0], register_number[s][4:2]};
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank

        // Lowest pending slot in this bank
        for (genvar s = 0; s < 3; s++) begin : g_hit
            assign hit[b][s] = pending[s] && (bank[s] == 2'(b));
        end

        assign first[b][0] = hit[b][0];
        assign first[b][1] = hit[b][1] && !hit[b][0];
        assign first[b][2] = hit[b][2] && !hit[b][1] && !hit[b][0];

        assign request[b] = |hit[b];

        // Slots naming the same register share the read
        assign mask[b][0] = first[b][0];
        assign mask[b][1] = hit[b][1] && (first[b][1] || (first[b][0] && same[0]));
        assign mask[b][2] = hit[b][2] && (first[b][2] || (first[b][0] && same[1]) || (first[b][1] && same[2]));

        assign address[b] = ({7{first[b][0]}} & slot_address[0])
                          | ({7{first[b][1]}} & slot_address[1])
                          | ({7{first[b][2]}} & slot_address[2]);

    end

endmodule
