// ============================================================================
// dtlb_miss_queue.sv  Miss queue, refill checks, admission and markers
// ============================================================================

module dtlb_miss_queue (
    input  logic                  core_clk,
    input  logic                  reset_n,
    input  logic                  scan_en,

    input  logic [7:0]            slot_lookup,
    input  logic [7:0]            slot_hit,
    input  logic [7:0][35:2]      slot_vpn,
    input  logic [7:0][15:0]      slot_asid,
    input  logic [7:0][7:0]       slot_vmid,
    input  logic [7:0][5:0]       slot_ports,
    input  logic                  marker_in_s2,

    input  logic                  refill_accepted,
    input  logic [35:0]           refill_accepted_vpn,
    input  logic [15:0]           refill_accepted_asid,
    input  logic [7:0]            refill_accepted_vmid,
    input  logic [1:0]            refill_accepted_size,
    input  logic                  refill_accepted_global,

    input  logic                  reserve_valid,
    input  logic [1:0]            reserve_op,
    input  logic [1:0]            reserve_bank,
    input  logic [35:0]           refill_vpn,
    input  logic [15:0]           refill_asid,
    input  logic [7:0]            refill_vmid,
    input  logic [1:0]            refill_size,
    input  logic                  refill_global,
    output logic                  reserve_ack,
    output logic                  reserve_dropped,

    output logic [7:0]            marker_slots,
    output logic [35:0]           marker_vpn,
    output logic [15:0]           marker_asid,
    output logic [7:0]            marker_vmid,

    input  logic                  miss_credit,
    output logic                  miss_valid,
    output logic [35:0]           miss_vpn,
    output logic [15:0]           miss_asid,
    output logic [7:0]            miss_vmid
);

    localparam int          ENTRIES        = 8;
    localparam int          PORTS          = 6;
    localparam logic [1:0]  OP_REFILL      = 2'd1;
    localparam logic [1:0]  OP_INVALIDATE  = 2'd2;
    localparam logic [1:0]  OP_ENTRY_READ  = 2'd3;
    localparam logic [1:0]  SIZE_RESERVED  = 2'd3;

    // The top holds at most three accepted refills that are not yet
    // decided: two in its refill buffer and one in the maintenance unit.
    localparam int          ACCEPTED       = 3;

    // Cycles for which a free entry is kept for the claiming port
    localparam int          CLAIM_CYCLES   = 32;

    // held operation
    logic                         reserve_valid_q;
    logic [1:0]                   held_op;
    logic [1:0]                   held_bank;
    logic [35:0]                  held_vpn;
    logic [15:0]                  held_asid;
    logic [7:0]                   held_vmid;
    logic [1:0]                   held_size;
    logic                         held_global;
    logic                         held_clk;
    logic                         credit_q;

    // accepted refills
    logic [ACCEPTED-1:0]          accepted_valid;
    logic [ACCEPTED-1:0][35:0]    accepted_vpn;
    logic [ACCEPTED-1:0][15:0]    accepted_asid;
    logic [ACCEPTED-1:0][7:0]     accepted_vmid;
    logic [ACCEPTED-1:0][1:0]     accepted_size;
    logic [ACCEPTED-1:0]          accepted_global;
    logic [ACCEPTED-1:0]          accepted_write;
    logic [ACCEPTED-1:0]          accepted_fresh;
    logic [ACCEPTED-1:0]          accepted_clk;
    logic [1:0]                   accepted_head;
    logic [1:0]                   accepted_tail;
    logic                         refill_decided;
    logic [35:0]                  fresh_vpn;
    logic [15:0]                  fresh_asid;
    logic [7:0]                   fresh_vmid;
    logic [1:0]                   fresh_size;
    logic                         fresh_global;

    // operation control
    logic                         taken;
    logic                         decide;
    logic                         install;
    logic                         issue;
    logic [7:0]                   issue_slots;
    logic [1:0]                   recent;
    logic                         performed;
    logic                         refill_written;
    logic                         invalidated;

    // queue
    logic [ENTRIES-1:0]           entry_valid;
    logic [ENTRIES-1:0]           entry_sent;
    logic [ENTRIES-1:0]           entry_stale;
    logic [ENTRIES-1:0][35:0]     entry_vpn;
    logic [ENTRIES-1:0][15:0]     entry_asid;
    logic [ENTRIES-1:0][7:0]      entry_vmid;
    logic [ENTRIES-1:0]           entry_clk;
    // Held marks, one for each list place, entry i at ACCEPTED*i+k. A flat
    // vector, because Icarus rejects variable indices into a 2-D packed
    // array on the left of a non-blocking assignment.
    logic [ENTRIES*ACCEPTED-1:0] entry_held;
    logic [ENTRIES-1:0]           older [ENTRIES];
    logic [ENTRIES-1:0]           refill_match;
    logic [ENTRIES-1:0]           fresh_covers;
    logic [ENTRIES-1:0]           head_held;
    logic [ENTRIES-1:0]           freed;
    logic [ENTRIES-1:0]           sendable;
    logic [ENTRIES-1:0]           oldest;
    logic                         send;
    logic [2:0]                   credits;
    logic                         send_clk;

    // miss pick
    logic [7:0]                   missed;
    logic [7:0]                   favoured;
    logic [7:0]                   pick_first;
    logic [7:0]                   pick_second;
    logic                         claim_missed;
    logic                         claim_first;
    logic [PORTS-1:0]             pick_lost_ports;
    logic [PORTS-1:0]             pick_lost_q;

    // miss stage
    logic [1:0]                   stage_valid;
    logic [1:0][35:0]             stage_vpn;
    logic [1:0][15:0]             stage_asid;
    logic [1:0][7:0]              stage_vmid;
    logic [1:0][PORTS-1:0]        stage_ports;
    logic [1:0]                   keep;
    logic [1:0]                   claimed;
    logic [1:0]                   grant;
    logic [1:0]                   passed;
    logic [3:0]                   free_count;
    logic                         keep_entry;
    logic [ENTRIES-1:0]           place_first;
    logic [ENTRIES-1:0]           place_second;
    logic [ENTRIES-1:0]           insert;
    logic [ENTRIES-1:0]           insert_first;
    logic [PORTS-1:0]             stage_lost_ports;
    logic [PORTS-1:0]             passed_ports;

    // admission
    logic [PORTS-1:0]             waiting;
    logic                         claim_valid;
    logic [2:0]                   claim_port;
    logic [PORTS-1:0]             claim_mask;
    logic [4:0]                   claim_timer;
    logic                         keeping;
    logic                         claim_expired;
    logic                         claim_end;
    logic [2:0]                   next_port;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // The operands load only while reserve_valid is high. The top keeps
    // reserve_valid low for a cycle after each acknowledge, so the last
    // refill's operands stay here for two cycles after its write, which is
    // the window of the written-refill check.
    dtlb_clock_gate u_held_gate (
        .clk       (core_clk),
        .enable    (reserve_valid),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_op     <= reserve_op;
        held_bank   <= reserve_bank;
        held_vpn    <= refill_vpn;
        held_asid   <= refill_asid;
        held_vmid   <= refill_vmid;
        held_size   <= refill_size;
        held_global <= refill_global;
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            reserve_valid_q <= 1'b0;
            credit_q        <= 1'b0;
        end else begin
            reserve_valid_q <= reserve_valid;
            credit_q        <= miss_credit;
        end
    end

    assign marker_vpn  = held_vpn;
    assign marker_asid = held_asid;
    assign marker_vmid = held_vmid;

    // ------------------------------------------------------------------------
    // Page compares
    // ------------------------------------------------------------------------

    // A refill of reserved size is dropped, so it covers no page.
    function automatic logic page_covers(logic [1:0]  size,
                                         logic        global_page,
                                         logic [35:0] base_vpn,
                                         logic [15:0] base_asid,
                                         logic [7:0]  base_vmid,
                                         logic [35:0] vpn,
                                         logic [15:0] asid,
                                         logic [7:0]  vmid);
        logic vpn_equal;
        case (size)
            2'd0:    vpn_equal = vpn == base_vpn;
            2'd1:    vpn_equal = vpn[35:9] == base_vpn[35:9];
            2'd2:    vpn_equal = vpn[35:18] == base_vpn[35:18];
            default: vpn_equal = 1'b0;
        endcase
        return vpn_equal & (vmid == base_vmid) & (global_page | (asid == base_asid));
    endfunction

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            refill_match[i] = entry_valid[i] & entry_sent[i]
                            & (entry_vpn[i] == held_vpn)
                            & (entry_asid[i] == held_asid)
                            & (entry_vmid[i] == held_vmid);
            fresh_covers[i] = |accepted_fresh
                            & page_covers(fresh_size, fresh_global, fresh_vpn, fresh_asid,
                                          fresh_vmid, entry_vpn[i], entry_asid[i], entry_vmid[i]);
        end
    end

    // ------------------------------------------------------------------------
    // Accepted refills
    // ------------------------------------------------------------------------

    // The top decides its refills one at a time in the order of acceptance,
    // each on the reserve handshake, so the list is kept in that order and
    // its head is the refill that the top holds when it holds one. The
    // list entries are the input registers of the refill_accepted_ pins.
    assign refill_decided = reserve_ack & (held_op == OP_REFILL);

    for (genvar k = 0; k < ACCEPTED; k++) begin : g_accepted

        assign accepted_write[k] = refill_accepted & (accepted_tail == 2'(k));

        dtlb_clock_gate u_gate (
            .clk       (core_clk),
            .enable    (accepted_write[k]),
            .scan_en   (scan_en),
            .gated_clk (accepted_clk[k])
        );

        logic [62:0] page;

        always_ff @(posedge accepted_clk[k]) begin
            page <= {refill_accepted_global, refill_accepted_size, refill_accepted_vmid,
                     refill_accepted_asid, refill_accepted_vpn};
        end

        assign {accepted_global[k], accepted_size[k], accepted_vmid[k],
                accepted_asid[k], accepted_vpn[k]} = page;

    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            accepted_valid <= '0;
            accepted_fresh <= '0;
            accepted_head  <= '0;
            accepted_tail  <= '0;
        end else begin
            accepted_fresh <= accepted_write;
            for (int k = 0; k < ACCEPTED; k++) begin
                if (accepted_write[k])
                    accepted_valid[k] <= 1'b1;
                else if (refill_decided & (accepted_head == 2'(k)))
                    accepted_valid[k] <= 1'b0;
            end
            if (refill_accepted)
                accepted_tail <= (accepted_tail == 2'(ACCEPTED - 1)) ? 2'd0 : accepted_tail + 2'd1;
            if (refill_decided)
                accepted_head <= (accepted_head == 2'(ACCEPTED - 1)) ? 2'd0 : accepted_head + 2'd1;
        end
    end

    // newest entry, compared with the queue in the cycle after its write
    always_comb begin
        fresh_vpn    = '0;
        fresh_asid   = '0;
        fresh_vmid   = '0;
        fresh_size   = '0;
        fresh_global = 1'b0;
        for (int k = 0; k < ACCEPTED; k++) begin
            fresh_vpn    = fresh_vpn    | ({36{accepted_fresh[k]}} & accepted_vpn[k]);
            fresh_asid   = fresh_asid   | ({16{accepted_fresh[k]}} & accepted_asid[k]);
            fresh_vmid   = fresh_vmid   | ({8{accepted_fresh[k]}}  & accepted_vmid[k]);
            fresh_size   = fresh_size   | ({2{accepted_fresh[k]}}  & accepted_size[k]);
            fresh_global = fresh_global | (accepted_fresh[k] & accepted_global[k]);
        end
    end

    // ------------------------------------------------------------------------
    // Operation decision
    // ------------------------------------------------------------------------

    // One decision cycle follows the registered reserve_valid, so the bank's
    // maint_ registers are settled before any marker is sent.
    assign decide  = reserve_valid_q & ~taken;
    assign install = (held_op == OP_REFILL) & (held_size != SIZE_RESERVED)
                   & |(refill_match & ~entry_stale);
    assign issue   = install | (held_op == OP_INVALIDATE) | (held_op == OP_ENTRY_READ);

    always_comb begin
        case (held_op)
            OP_REFILL:     issue_slots = (held_size == 2'd0) ? 8'b11 << (2 * held_vpn[1:0]) : 8'hFF;
            OP_INVALIDATE: issue_slots = 8'h55;
            default:       issue_slots = 8'b01 << (2 * held_bank);
        endcase
    end

    // The operation is acknowledged when its marker is in S3, one cycle
    // after the slot flops, or at once when no marker is sent.
    assign performed      = reserve_ack & ~reserve_dropped;
    assign refill_written = performed & (held_op == OP_REFILL);
    assign invalidated    = performed & (held_op == OP_INVALIDATE);

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            taken           <= 1'b0;
            marker_slots    <= '0;
            reserve_ack     <= 1'b0;
            reserve_dropped <= 1'b0;
            recent          <= '0;
        end else begin
            taken           <= reserve_valid_q & (taken | decide);
            marker_slots    <= (decide & issue) ? issue_slots : 8'b0;
            reserve_ack     <= (decide & ~issue) | marker_in_s2;
            reserve_dropped <= decide & (held_op == OP_REFILL) & ~install;
            if (refill_written)
                recent <= 2'd2;
            else if (recent != 2'd0)
                recent <= recent - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // S5 miss pick
    // ------------------------------------------------------------------------

    // The claiming port's miss goes first, then lower bank and slot first.
    always_comb begin
        logic       seen_one;
        logic       seen_two;
        logic [7:0] chosen;

        missed   = slot_lookup & ~slot_hit;
        seen_one = 1'b0;
        seen_two = 1'b0;
        for (int s = 0; s < 8; s++) begin
            favoured[s]    = claim_valid & |(slot_ports[s] & claim_mask);
            pick_first[s]  = missed[s] & ~seen_one;
            pick_second[s] = missed[s] & seen_one & ~seen_two;
            seen_two       = seen_two | (missed[s] & seen_one);
            seen_one       = seen_one | missed[s];
        end
        claim_missed = |(missed & favoured);
        claim_first  = |(pick_first & favoured);

        chosen          = pick_first | (claim_missed ? missed & favoured : '0)
                        | ((~claim_missed | claim_first) ? pick_second : '0);
        pick_lost_ports = '0;
        for (int s = 0; s < 8; s++)
            pick_lost_ports = pick_lost_ports | ({PORTS{missed[s] & ~chosen[s]}} & slot_ports[s]);
    end

    // The ports that lost here wait from the next cycle on, which keeps the
    // waiting flags off the result path.
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            stage_valid <= '0;
            pick_lost_q <= '0;
        end else begin
            stage_valid <= {|pick_second, |pick_first};
            pick_lost_q <= pick_lost_ports;
        end
    end

    // VPN[1:0] of a slot is its bank number. The claiming slot is known
    // from flops before the results arrive, so its page is selected early,
    // and the claim costs the result path one multiplexer after the
    // fixed-order selection. A claimed miss that was not the first leaves
    // the first miss as the second candidate.
    always_ff @(posedge core_clk) begin
        logic [2:0][65:0] page;
        for (int c = 0; c < 3; c++) begin
            logic [7:0] pick;
            pick    = (c == 0) ? pick_first : (c == 1) ? pick_second : favoured;
            page[c] = '0;
            for (int s = 0; s < 8; s++)
                page[c] = page[c] | ({66{pick[s]}}
                                     & {slot_ports[s], slot_vmid[s], slot_asid[s], slot_vpn[s], 2'(s / 2)});
        end
        {stage_ports[0], stage_vmid[0], stage_asid[0], stage_vpn[0]}
            <= claim_missed ? page[2] : page[0];
        {stage_ports[1], stage_vmid[1], stage_asid[1], stage_vpn[1]}
            <= (claim_missed & ~claim_first) ? page[0] : page[1];
    end

    // ------------------------------------------------------------------------
    // Miss stage drops and queue placement
    // ------------------------------------------------------------------------

    always_comb begin
        logic       seen_one;
        logic       seen_two;
        logic       leading;
        logic [3:0] reserved;

        for (int c = 0; c < 2; c++) begin
            logic queued;
            logic covered;
            queued = 1'b0;
            for (int i = 0; i < ENTRIES; i++)
                queued = queued | (entry_valid[i]
                                 & (entry_vpn[i] == stage_vpn[c])
                                 & (entry_asid[i] == stage_asid[c])
                                 & (entry_vmid[i] == stage_vmid[c]));

            // accepted and not yet decided, or written in the last two cycles
            covered = (recent != 2'd0)
                    & page_covers(held_size, held_global, held_vpn, held_asid,
                                  held_vmid, stage_vpn[c], stage_asid[c], stage_vmid[c]);
            for (int k = 0; k < ACCEPTED; k++)
                covered = covered
                        | (accepted_valid[k]
                           & page_covers(accepted_size[k], accepted_global[k], accepted_vpn[k],
                                         accepted_asid[k], accepted_vmid[k],
                                         stage_vpn[c], stage_asid[c], stage_vmid[c]));

            keep[c]    = stage_valid[c] & ~queued & ~covered;
            claimed[c] = stage_valid[c] & claim_valid & |(stage_ports[c] & claim_mask);
        end

        free_count = '0;
        seen_one   = 1'b0;
        seen_two   = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            free_count      = free_count + {3'b0, ~entry_valid[i]};
            place_first[i]  = ~entry_valid[i] & ~seen_one;
            place_second[i] = ~entry_valid[i] & seen_one & ~seen_two;
            seen_two        = seen_two | (~entry_valid[i] & seen_one);
            seen_one        = seen_one | ~entry_valid[i];
        end

        // The claiming port's miss is placed first. While that port holds
        // the claim and has no miss here, one free entry stays empty for it.
        keep_entry = claim_valid & ~claimed[0] & ~claimed[1];
        leading    = claimed[1];
        reserved   = {3'b0, keep_entry};
        grant      = '0;
        for (int n = 0; n < 2; n++) begin
            logic c;
            c = (n == 0) ? leading : ~leading;
            if (keep[c] && free_count > reserved) begin
                grant[c] = 1'b1;
                reserved = reserved + 4'd1;
            end
        end

        // The second placed candidate takes the second free entry.
        insert_first = '0;
        insert       = '0;
        for (int c = 0; c < 2; c++) begin
            logic [ENTRIES-1:0] place;
            place = (1'(c) != leading && grant[leading]) ? place_second : place_first;
            if (grant[c])
                insert = insert | place;
            if (grant[c] && c == 0)
                insert_first = place;
        end

        // A miss that is dropped as a duplicate or as covered has passed.
        passed           = stage_valid & ~(keep & ~grant);
        stage_lost_ports = '0;
        passed_ports     = '0;
        for (int c = 0; c < 2; c++) begin
            stage_lost_ports = stage_lost_ports | ({PORTS{keep[c] & ~grant[c]}} & stage_ports[c]);
            passed_ports     = passed_ports     | ({PORTS{passed[c]}} & stage_ports[c]);
        end
    end

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    // A port whose miss found no room waits. The waiting ports take the
    // claim in turn, from the port after the last claiming one. A claim
    // ends when the port's miss passes the miss stage, or after
    // CLAIM_CYCLES cycles in which an entry was kept for it, so that a port
    // that no longer misses does not keep an entry for long.
    assign claim_mask    = PORTS'(1) << claim_port;
    assign keeping       = keep_entry & (free_count != 4'd0);
    assign claim_expired = keeping & (claim_timer == 5'(CLAIM_CYCLES - 1));
    assign claim_end     = |(claimed & passed) | claim_expired;

    always_comb begin
        logic found;
        next_port = claim_port;
        found     = 1'b0;
        for (int step = 1; step <= PORTS; step++) begin
            logic [3:0] port;
            port = {1'b0, claim_port} + 4'(step);
            if (port >= 4'(PORTS))
                port = port - 4'(PORTS);
            if (!found && waiting[port[2:0]]) begin
                next_port = port[2:0];
                found     = 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            waiting     <= '0;
            claim_valid <= 1'b0;
            claim_port  <= 3'(PORTS - 1);
            claim_timer <= '0;
        end else begin
            waiting <= (waiting & ~passed_ports & ~({PORTS{claim_expired}} & claim_mask))
                     | pick_lost_q | stage_lost_ports;
            if (claim_valid) begin
                if (claim_end)
                    claim_valid <= 1'b0;
                if (keeping)
                    claim_timer <= claim_timer + 5'd1;
            end else if (|waiting) begin
                claim_valid <= 1'b1;
                claim_port  <= next_port;
                claim_timer <= '0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    assign freed = decide & (held_op == OP_REFILL) ? refill_match : '0;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            head_held[i] = 1'b0;
            for (int k = 0; k < ACCEPTED; k++)
                head_held[i] = head_held[i] | (entry_held[ACCEPTED*i+k] & (accepted_head == 2'(k)));
        end
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            entry_valid <= '0;
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (insert[i])
                    entry_valid[i] <= 1'b1;
                else if (freed[i]
                      | (refill_written & ~entry_sent[i] & head_held[i])
                      | (invalidated & ~entry_sent[i]))
                    entry_valid[i] <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (insert[i]) begin
                entry_sent[i]  <= 1'b0;
                entry_stale[i] <= 1'b0;
            end else begin
                if (send & oldest[i])
                    entry_sent[i] <= 1'b1;
                if (invalidated)
                    entry_stale[i] <= 1'b1;
            end
        end
    end

    // An unsent entry that an accepted refill covers is marked with that
    // refill's place in the list. It is not sent while marked, and the
    // refill removes it when written or releases it when dropped. A new
    // entry needs no mark, because the miss stage drops a covered miss.
    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            entry_held <= '0;
        end else begin
            for (int i = 0; i < ENTRIES; i++)
                for (int k = 0; k < ACCEPTED; k++)
                    if (insert[i])
                        entry_held[ACCEPTED*i+k] <= 1'b0;
                    else if (accepted_fresh[k])
                        entry_held[ACCEPTED*i+k] <= entry_valid[i] & ~entry_sent[i] & fresh_covers[i];
                    else if (refill_decided & (accepted_head == 2'(k)))
                        entry_held[ACCEPTED*i+k] <= 1'b0;
        end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry

        logic [59:0] entry;

        dtlb_clock_gate u_entry_gate (
            .clk       (core_clk),
            .enable    (insert[i]),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            if (insert_first[i])
                entry <= {stage_vmid[0], stage_asid[0], stage_vpn[0]};
            else
                entry <= {stage_vmid[1], stage_asid[1], stage_vpn[1]};
        end

        assign {entry_vmid[i], entry_asid[i], entry_vpn[i]} = entry;

    end

    // older[i][j] is kept for i < j only. An inserted entry is younger than
    // every other, and the first candidate is older than the second.
    always_ff @(posedge core_clk) begin
        for (int i = 0; i < ENTRIES; i++)
            for (int j = 0; j < ENTRIES; j++)
                if (j > i) begin
                    if (insert[i] & insert[j])
                        older[i][j] <= insert_first[i];
                    else if (insert[i])
                        older[i][j] <= 1'b0;
                    else if (insert[j])
                        older[i][j] <= 1'b1;
                end
    end

    // ------------------------------------------------------------------------
    // Miss port
    // ------------------------------------------------------------------------

    // No miss leaves in the invalidation cycle, which removes every unsent
    // entry.
    always_comb begin
        sendable = entry_valid & ~entry_sent;
        for (int i = 0; i < ENTRIES; i++)
            sendable[i] = sendable[i] & ~|entry_held[ACCEPTED*i +: ACCEPTED] & ~fresh_covers[i];
        for (int i = 0; i < ENTRIES; i++) begin
            oldest[i] = sendable[i];
            for (int j = 0; j < ENTRIES; j++) begin
                if (j < i)
                    oldest[i] = oldest[i] & ~(sendable[j] & older[j][i]);
                else if (j > i)
                    oldest[i] = oldest[i] & ~(sendable[j] & ~older[i][j]);
            end
        end
        send = (credits != 3'd0) & ~invalidated & |sendable;
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            miss_valid <= 1'b0;
            credits    <= 3'd4;
        end else begin
            miss_valid <= send;
            credits    <= credits - {2'b0, send} + {2'b0, credit_q};
        end
    end

    dtlb_clock_gate u_send_gate (
        .clk       (core_clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (send_clk)
    );

    always_ff @(posedge send_clk) begin
        logic [35:0] vpn;
        logic [15:0] asid;
        logic [7:0]  vmid;
        vpn  = '0;
        asid = '0;
        vmid = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            vpn  = vpn  | ({36{oldest[i]}} & entry_vpn[i]);
            asid = asid | ({16{oldest[i]}} & entry_asid[i]);
            vmid = vmid | ({8{oldest[i]}}  & entry_vmid[i]);
        end
        miss_vpn  <= vpn;
        miss_asid <= asid;
        miss_vmid <= vmid;
    end

endmodule
