// ============================================================================
// dtlb_bank_arbiter.sv  S1 page merge and two slots per bank
// ============================================================================

module dtlb_bank_arbiter (
    input  logic [5:0]            candidate,
    input  logic [5:0]            pending,
    input  logic [5:0][35:0]      head_vpn,
    input  logic [5:0][15:0]      head_asid,
    input  logic [5:0][7:0]       head_vmid,
    input  logic [5:0]            head_user,

    input  logic [7:0]            marker_slots,
    input  logic [35:0]           marker_vpn,
    input  logic [15:0]           marker_asid,
    input  logic [7:0]            marker_vmid,

    output logic [7:0]            slot_valid,
    output logic [7:0]            slot_maint,
    output logic [7:0][35:0]      slot_vpn,
    output logic [7:0][15:0]      slot_asid,
    output logic [7:0][7:0]       slot_vmid,
    output logic [7:0][5:0]       slot_ports,
    output logic [5:0]            issued,
    output logic [5:0]            issue_user
);

    logic [5:0]                   same_page      [6];
    logic [5:0]                   leader;
    logic [5:0]                   members        [6];
    logic [5:0]                   replayed;
    logic [5:0]                   slot_select    [8];
    logic [1:0]                   bank           [6];

    assign issue_user = head_user;

    for (genvar p = 0; p < 6; p++) begin : g_bank
        assign bank[p] = head_vpn[p][1:0];
    end

    // ------------------------------------------------------------------------
    // Page groups
    // ------------------------------------------------------------------------

    // A group is led by its lowest port and carries the replay flag of any
    // member.
    always_comb begin
        for (int p = 0; p < 6; p++) begin
            same_page[p] = '0;
            for (int q = 0; q < 6; q++)
                if (q > p)
                    same_page[p][q] = candidate[q] & (head_vpn[p] == head_vpn[q])
                                    & (head_asid[p] == head_asid[q]) & (head_vmid[p] == head_vmid[q]);
        end

        for (int q = 0; q < 6; q++) begin
            leader[q] = candidate[q];
            for (int p = 0; p < 6; p++)
                if (p < q)
                    leader[q] = leader[q] & ~(candidate[p] & same_page[p][q]);
        end

        for (int p = 0; p < 6; p++) begin
            members[p]    = same_page[p];
            members[p][p] = 1'b1;
            replayed[p]   = |(members[p] & pending);
        end
    end

    // ------------------------------------------------------------------------
    // Two slots per bank
    // ------------------------------------------------------------------------

    // Order within a bank: replay groups by leader, then new groups by
    // leader. A held marker takes slot 0, or both slots for a refill.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [11:0] request;
            logic [11:0] first;
            logic [11:0] second;
            logic        seen_one;
            logic        seen_two;
            logic [5:0]  pick_first;
            logic [5:0]  pick_second;

            for (int l = 0; l < 6; l++) begin
                request[l]     = leader[l] & replayed[l]  & (bank[l] == 2'(b));
                request[l + 6] = leader[l] & ~replayed[l] & (bank[l] == 2'(b));
            end

            seen_one = 1'b0;
            seen_two = 1'b0;
            for (int i = 0; i < 12; i++) begin
                first[i]  = request[i] & ~seen_one;
                second[i] = request[i] & seen_one & ~seen_two;
                seen_two  = seen_two | (request[i] & seen_one);
                seen_one  = seen_one | request[i];
            end

            pick_first  = first[5:0]  | first[11:6];
            pick_second = second[5:0] | second[11:6];

            slot_select[2*b]     = marker_slots[2*b] ? 6'b0 : pick_first;
            slot_select[2*b + 1] = marker_slots[2*b + 1] ? 6'b0
                                 : (marker_slots[2*b] ? pick_first : pick_second);
        end
    end

    // ------------------------------------------------------------------------
    // Slot contents
    // ------------------------------------------------------------------------

    always_comb begin
        issued = '0;
        for (int s = 0; s < 8; s++) begin
            slot_valid[s] = marker_slots[s] | (|slot_select[s]);
            slot_maint[s] = marker_slots[s];
            slot_ports[s] = '0;
            slot_vpn[s]   = {36{marker_slots[s]}} & marker_vpn;
            slot_asid[s]  = {16{marker_slots[s]}} & marker_asid;
            slot_vmid[s]  = {8{marker_slots[s]}}  & marker_vmid;
            for (int l = 0; l < 6; l++) begin
                slot_ports[s] = slot_ports[s] | ({6{slot_select[s][l]}}  & members[l]);
                slot_vpn[s]   = slot_vpn[s]   | ({36{slot_select[s][l]}} & head_vpn[l]);
                slot_asid[s]  = slot_asid[s]  | ({16{slot_select[s][l]}} & head_asid[l]);
                slot_vmid[s]  = slot_vmid[s]  | ({8{slot_select[s][l]}}  & head_vmid[l]);
            end
            issued = issued | slot_ports[s];
        end
    end

endmodule
