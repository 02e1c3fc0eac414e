// ============================================================================
// dtlb_tests.sv  Test sequences selected by +test
// ============================================================================

module dtlb_tests
    import dtlb_bench_pkg::*;
(
    input  logic core_clk,
    input  logic fabric_clk,
    output logic core_rst_n,
    output logic fabric_rst_n
);

    typedef dtlb_reference_model::operation operation_t;

    localparam logic [15:0] ASID = 16'h0005;
    localparam logic [7:0]  VMID = 8'h01;

    // Cycles for the last refill to be written after the L2 model is idle
    localparam int REFILL_SETTLE = 30;

    string        test;
    int unsigned  seed;
    int unsigned  last_seed;
    operation_t   abandoned[$];
    bit           concluded;

    // Core commands may end with ERROR while a core reset can overlap them
    bit           resets_possible;

    // ------------------------------------------------------------------------
    // Basic helpers
    // ------------------------------------------------------------------------

    function automatic int unsigned random_number();
        seed = seed * 1103515245 + 12345;
        return (seed >> 8) ^ (seed << 5);
    endfunction

    function automatic int random_below(int limit);
        return int'(random_number() % limit);
    endfunction

    function automatic page_key_t make_key(logic [35:0] vpn, logic [15:0] asid = ASID, logic [7:0] vmid = VMID);
        page_key_t key;
        key.vpn = vpn;
        key.asid = asid;
        key.vmid = vmid;
        return key;
    endfunction

    // 4 KB pool, 2 MB regions and 1 GB regions never overlap
    function automatic logic [35:0] small_page(int bank, int n);
        return {16'h0001, 18'(n), 2'(bank)};
    endfunction

    function automatic logic [35:0] large_page(int region, int offset);
        return {16'h0002, 11'(region), 9'(offset)};
    endfunction

    function automatic logic [35:0] huge_page(int region, int offset);
        return {18'(18'h40 + region), 18'(offset)};
    endfunction

    task automatic cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic fabric_cycles(int count);
        repeat (count) @(posedge fabric_clk);
    endtask

    task automatic request(int port, page_key_t key, bit user = 0);
        dtlb_tb.u_lsu.push(port, key, user);
    endtask

    // Waits until every request is answered
    task automatic drain(int limit = 2000);
        int waited;
        waited = 0;
        while (!(dtlb_tb.u_lsu.empty() && dtlb_tb.u_scoreboard.idle())) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail("requests still outstanding after the drain limit");
                return;
            end
        end
        cycles(2);
    endtask

    // Repeats requests until every page hits, as the core does after a miss
    task automatic touch(page_key_t pages[$], int rounds = 16, bit quiet = 0);
        page_key_t open_pages[$];
        open_pages = pages;
        for (int round = 0; round < rounds && open_pages.size() > 0; round++) begin
            longint since;
            page_key_t still[$];
            since = current_cycle;
            foreach (open_pages[i]) begin
                request(i % PORTS, open_pages[i]);
            end
            drain();
            foreach (open_pages[i]) begin
                bit hit;
                if (!dtlb_tb.u_scoreboard.has_result(open_pages[i], since, hit) || !hit) begin
                    still.push_back(open_pages[i]);
                end
            end
            open_pages = still;
            if (open_pages.size() > 0) begin
                wait_walks(200);
            end
        end
        if (open_pages.size() > 0 && !quiet) begin
            fail($sformatf("%0d pages never hit, first %s", open_pages.size(), key_text(open_pages[0])));
        end
    endtask

    // Waits until the L2 model has answered every walk
    task automatic wait_walks(int limit);
        int waited;
        waited = 0;
        while ((dtlb_tb.u_l2.pending_walks() > 0 || dtlb_tb.miss_valid) && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        cycles(REFILL_SETTLE);
    endtask

    function automatic bit page_hits(page_key_t key, longint since);
        bit hit;
        return dtlb_tb.u_scoreboard.has_result(key, since, hit) && hit;
    endfunction

    task automatic expect_hit(page_key_t key, bit hit_expected = 1);
        longint since;
        since = current_cycle;
        request(0, key);
        drain();
        if (page_hits(key, since) != hit_expected) begin
            fail($sformatf("%s %s, expected %s", key_text(key), pick(hit_expected, "misses", "hits"),
                           pick(hit_expected, "a hit", "a miss")));
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic reset_both();
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        cycles(8);
        fabric_cycles(5);
        #(0.21ns);
        fabric_rst_n = 1'b1;
        #(0.43ns);
        core_rst_n = 1'b1;
        fabric_cycles(4);
        cycles(20);
    endtask

    // The pin changes between clock edges, as an asynchronous reset may
    task automatic core_reset(int low_cycles);
        @(posedge core_clk);
        #(0.3ns);
        core_rst_n = 1'b0;
        cycles(low_cycles);
        #(0.3ns);
        core_rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite operations with the model
    // ------------------------------------------------------------------------

    function automatic dtlb_reference_model::reference_model model();
        return dtlb_tb.u_scoreboard.model;
    endfunction

    function automatic void close_abandoned(longint hi);
        foreach (abandoned[a]) begin
            model().abandon_operation(abandoned[a], hi);
        end
        abandoned.delete();
    endfunction

    task automatic invalidate(logic [1:0] kind, page_key_t key, int expect_error = 0);
        operation_t  op;
        ahb_result_t result;
        if (resets_possible) begin
            expect_error = 2;
        end
        dtlb_tb.u_ahb.write_register(REG_INV_VPN_LO, key.vpn[31:0]);
        dtlb_tb.u_ahb.write_register(REG_INV_VPN_HI, {28'd0, key.vpn[35:32]});
        dtlb_tb.u_ahb.write_register(REG_INV_ID, {8'd0, key.vmid, key.asid});
        op = model().begin_invalidate(kind, key, current_cycle);
        dtlb_tb.u_ahb.access(REG_INV_CMD, 1'b1, {30'd0, kind}, expect_error, result);
        if (result.aborted) begin
            abandoned.push_back(op);
            return;
        end
        close_abandoned(current_cycle);
        model().end_operation(op, current_cycle);
    endtask

    // holds_large: the entry must hold the 2 MB or 1 GB page large_key.
    // select 0 keeps ENTRY_SEL as it is, and immediate starts the ENTRY_CMD
    // address phase at once (the caller is at a falling edge).
    task automatic read_entry(int bank, int index, bit inject, output entry_image_t image,
                              input bit check = 1, input bit holds_large = 0, input page_key_t large_key = '0,
                              input bit select = 1, input bit immediate = 0);
        operation_t  op;
        ahb_result_t result;
        logic [31:0] tag_lo;
        logic [31:0] tag_hi;
        logic [31:0] id;
        logic [31:0] ppn_lo;
        logic [31:0] ppn_hi;
        if (select) begin
            dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, {22'd0, 2'(bank), 3'd0, 5'(index)});
        end
        op = model().begin_entry_read(bank, index, inject, current_cycle);
        dtlb_tb.u_ahb.access(REG_ENTRY_CMD, 1'b1, {31'd0, inject}, resets_possible ? 2 : 0, result, 3'd2, immediate);
        image = '{default: 0};
        if (result.aborted) begin
            abandoned.push_back(op);
            return;
        end
        close_abandoned(current_cycle);
        model().end_operation(op, current_cycle);
        if (result.error) begin
            return;
        end
        dtlb_tb.u_ahb.read_register(REG_ENTRY_TAG_LO, tag_lo);
        dtlb_tb.u_ahb.read_register(REG_ENTRY_TAG_HI, tag_hi);
        dtlb_tb.u_ahb.read_register(REG_ENTRY_ID, id);
        dtlb_tb.u_ahb.read_register(REG_ENTRY_PPN_LO, ppn_lo);
        dtlb_tb.u_ahb.read_register(REG_ENTRY_PPN_HI, ppn_hi);
        if (tag_hi[31:9] != 0 || id[31:24] != 0 || ppn_hi[31:14] != 0) begin
            fail($sformatf("entry registers have unused bits set: %08h %08h %08h", tag_hi, id, ppn_hi));
        end
        image.vpn = {tag_hi[3:0], tag_lo};
        image.size = tag_hi[5:4];
        image.global = tag_hi[6];
        image.tag_valid = tag_hi[7];
        image.parity = tag_hi[8];
        image.asid = id[15:0];
        image.vmid = id[23:16];
        image.ppn = {ppn_hi[3:0], ppn_lo};
        image.attr = ppn_hi[13:4];
        if (check) begin
            string error;
            error = model().check_entry_read(op, image);
            if (error != "") begin
                fail(error);
            end
        end
        if (holds_large) begin
            string error;
            error = model().check_large_entry(op, large_key, image);
            if (error != "") begin
                fail(error);
            end
        end
    endtask

    task automatic read_parity_log(output logic [31:0] value, input bit check = 1);
        operation_t  op;
        ahb_result_t result;
        op = model().begin_log(1'b0, current_cycle);
        dtlb_tb.u_ahb.access(REG_PARITY_LOG, 1'b0, 32'd0, resets_possible ? 2 : 0, result);
        value = result.data;
        close_abandoned(current_cycle);
        model().end_operation(op, current_cycle);
        if (check && !result.aborted && !result.error) begin
            string error;
            error = model().check_parity_log(op, value);
            if (error != "") begin
                fail(error);
            end
        end
    endtask

    task automatic clear_parity_log();
        operation_t  op;
        ahb_result_t result;
        op = model().begin_log(1'b1, current_cycle);
        dtlb_tb.u_ahb.access(REG_PARITY_CLEAR, 1'b1, 32'h1, resets_possible ? 2 : 0, result);
        close_abandoned(current_cycle);
        model().end_operation(op, current_cycle);
    endtask

    // Entries 0 to last of every bank that match one page
    task automatic count_copies(page_key_t key, int last, output int copies [BANKS]);
        for (int b = 0; b < BANKS; b++) begin
            copies[b] = 0;
            for (int i = 0; i <= last; i++) begin
                entry_image_t image;
                read_entry(b, i, 1'b0, image);
                if (image.tag_valid && page_matches(make_key(image.vpn, image.asid, image.vmid),
                                                    image.size, image.global, key)) begin
                    copies[b]++;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sweeps over every entry of every bank
    // ------------------------------------------------------------------------

    typedef page_key_t bank_pages_t [BANKS][ENTRIES];

    // Each page has its own ASID and VMID. The tag parity alternates over
    // entries, banks and rounds, so an entry holds both values in turn.
    function automatic page_key_t sweep_page(int bank, int n, int round);
        page_key_t key;
        key = make_key({16'h0003, 4'(round), 14'(n), 2'(bank)}, 16'(16'h0100 + 4 * n + bank),
                       8'(8'h80 + 4 * n + bank));
        if (tag_parity(key.vpn, key.asid, key.vmid, SIZE_4K, 1'b0) != 1'((n + bank + round) % 2)) begin
            key.asid[15] = ~key.asid[15];
        end
        return key;
    endfunction

    // Entry n of every bank receives page n of the list
    task automatic fill_banks(bank_pages_t pages);
        invalidate(INV_ALL, make_key(36'h0));
        for (int n = 0; n < ENTRIES; n++) begin
            page_key_t group[$];
            for (int b = 0; b < BANKS; b++) begin
                group.push_back(pages[b][n]);
            end
            touch(group);
        end
    endtask

    function automatic void sweep_pages(output bank_pages_t pages, input int round);
        for (int b = 0; b < BANKS; b++) begin
            for (int n = 0; n < ENTRIES; n++) begin
                pages[b][n] = sweep_page(b, n, round);
            end
        end
    endfunction

    // Every page once on compare port 0 and once on compare port 1. Ports 0
    // and 1 serve banks 0 and 3, ports 2 and 3 bank 1, ports 4 and 5 bank 2.
    task automatic look_up_both_slots(bank_pages_t pages);
        for (int n = 0; n < ENTRIES; n++) begin
            for (int b = 0; b < BANKS; b++) begin
                int pair;
                pair = b % 3;
                request(2 * pair, pages[b][(n + 1) % ENTRIES]);
                request(2 * pair + 1, pages[b][n]);
            end
        end
        drain();
    endtask

    // An injected tag error at every entry in turn. The entry is read before
    // and with the injection, which returns its parity bit once as stored
    // and once from the inverted bit. Slot 1 lookups of other entries of the
    // bank run through the injection, then the page misses, the log shows
    // its bank and index, and the refill writes it again.
    task automatic inject_every_entry(bank_pages_t pages);
        for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                entry_image_t image;
                logic [31:0]  value;
                read_entry(b, i, 1'b0, image);
                for (int k = 0; k < 48; k++) begin
                    request(4, pages[b][(i + 1 + k % 2) % ENTRIES]);
                    request(5, pages[b][(i + 3 + k % 2) % ENTRIES]);
                end
                read_entry(b, i, 1'b1, image);
                drain();
                expect_hit(pages[b][i], 1'b0);
                read_parity_log(value);
                if (value != {1'b1, 7'd0, 8'd1, 9'd0, 2'(b), 5'(i)}) begin
                    fail($sformatf("PARITY_LOG %08h after one error in bank %0d index %0d", value, b, i));
                end
                clear_parity_log();
                wait_walks(100);
            end
        end
    endtask

    // A 2 MB page at entry j over 4 KB pages of its range in every other
    // entry of every bank. Each lookup matches two entries, and the lower
    // one answers (section 3.1).
    task automatic multi_hit_sweep(int positions[$]);
        bank_pages_t inner;
        page_key_t   region;
        page_key_t   covering;
        region = make_key(large_page(12, 0));
        covering = make_key(large_page(12, 9'h1f3));
        for (int b = 0; b < BANKS; b++) begin
            for (int n = 0; n < ENTRIES; n++) begin
                inner[b][n] = make_key(large_page(12, 4 * n + b));
            end
        end
        fill_banks(inner);
        foreach (positions[p]) begin
            page_key_t group[$];
            int j;
            j = positions[p];
            for (int b = 0; b < BANKS; b++) begin
                invalidate(INV_BY_VA, inner[b][j]);
            end
            dtlb_tb.u_l2.add_region(region, SIZE_2M, 1'b0);
            touch('{covering});
            look_up_both_slots(inner);
            invalidate(INV_BY_VA, covering);
            dtlb_tb.u_l2.clear_regions();
            for (int b = 0; b < BANKS; b++) begin
                group.push_back(inner[b][j]);
            end
            touch(group);
        end
    endtask

    // Full banks, then 32 refills per bank that each replace the pseudo-LRU
    // victim, with hits on resident pages in between that turn the trees
    task automatic evict_every_entry();
        bank_pages_t resident;
        sweep_pages(resident, 1);
        fill_banks(resident);
        for (int n = 0; n < ENTRIES; n++) begin
            page_key_t group[$];
            if (n % 4 == 1) begin
                for (int b = 0; b < BANKS; b++) begin
                    page_key_t key;
                    key = resident[b][(7 * n + 3 * b) % ENTRIES];
                    if (model().index_of(b, key) >= 0) begin
                        request(b, key);
                    end
                end
                drain();
            end
            for (int b = 0; b < BANKS; b++) begin
                group.push_back(sweep_page(b, n, 2));
            end
            touch(group);
        end
        for (int n = 0; n < ENTRIES; n++) begin
            for (int b = 0; b < BANKS; b++) begin
                request(b, resident[b][n]);
            end
            drain();
        end
        wait_walks(400);
    endtask

    // Every entry of every bank read while invalid, then a global page with
    // its own VMID in every entry, hit on both compare ports from an ASID
    // that none of them was walked with, and read back. The reads are also
    // judged here, because the model skips those of an uncertain bank.
    task automatic global_sweep();
        bank_pages_t pages;
        bank_pages_t strangers;
        longint      since;
        invalidate(INV_ALL, make_key(36'h0));
        for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                entry_image_t image;
                read_entry(b, i, 1'b0, image);
                if (image.tag_valid) begin
                    fail($sformatf("entry read of bank %0d index %0d returns valid after INV_CMD all", b, i));
                end
            end
        end

        sweep_pages(pages, 3);
        for (int b = 0; b < BANKS; b++) begin
            for (int n = 0; n < ENTRIES; n++) begin
                dtlb_tb.u_l2.add_region(pages[b][n], SIZE_4K, 1'b1);
                strangers[b][n] = pages[b][n];
                strangers[b][n].asid = pages[b][n].asid ^ 16'h2a00;
            end
        end
        fill_banks(pages);
        since = current_cycle;
        look_up_both_slots(strangers);
        for (int b = 0; b < BANKS; b++) begin
            for (int n = 0; n < ENTRIES; n++) begin
                entry_image_t image;
                if (!page_hits(strangers[b][n], since)) begin
                    fail($sformatf("global page %s misses from ASID %04h", key_text(pages[b][n]),
                                   strangers[b][n].asid));
                end
                if (model().index_of(b, pages[b][n]) != n) begin
                    fail($sformatf("%s is not held at index %0d of bank %0d", key_text(pages[b][n]), n, b));
                end
                read_entry(b, n, 1'b0, image);
                if (!image.tag_valid || !image.global || image.asid != pages[b][n].asid
                    || image.vmid != pages[b][n].vmid) begin
                    fail($sformatf("entry read of bank %0d index %0d returns valid %0b G %0b ASID %04h VMID %02h for global %s",
                                   b, n, image.tag_valid, image.global, image.asid, image.vmid,
                                   key_text(pages[b][n])));
                end
            end
        end
        dtlb_tb.u_l2.clear_regions();
        invalidate(INV_ALL, make_key(36'h0));
    endtask

    // ------------------------------------------------------------------------
    // Miss queue order
    // ------------------------------------------------------------------------

    // Page k of a group sequence. A pair is looked up in one cycle, and its
    // first page is in the lower bank, or in the same bank on slot 0.
    function automatic page_key_t order_page(int round, int k, int bank);
        return make_key({16'h0004, 8'(round), 10'(k), 2'(bank)}, ASID, 8'(8'h41 + 37 * k + 11 * round));
    endfunction

    // Groups of one or two misses, each group in a cycle of its own
    task automatic queue_misses(int round, int groups[$], inout int next, inout page_key_t order[$]);
        foreach (groups[g]) begin
            page_key_t first;
            first = order_page(round, next, next % 2);
            request(0, first);
            order.push_back(first);
            next++;
            if (groups[g] == 2) begin
                page_key_t second;
                second = order_page(round, next, (next - 1) % 2 + g % 3);
                request(1, second);
                order.push_back(second);
                next++;
            end
            drain();
        end
    endtask

    // Lets the walks out and checks that they leave in the given order
    task automatic check_walk_order(page_key_t order[$], int start);
        int waited;
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        waited = 0;
        while (dtlb_tb.u_scoreboard.walk_log.size() < start + order.size() && waited < 300) begin
            @(posedge core_clk);
            waited++;
        end
        foreach (order[k]) begin
            if (start + k >= dtlb_tb.u_scoreboard.walk_log.size()) begin
                fail($sformatf("walk %0d of %0d (%s) never left the miss port", k, order.size(), key_text(order[k])));
                break;
            end
            if (dtlb_tb.u_scoreboard.walk_log[start + k] != order[k]) begin
                fail($sformatf("walk %0d is %s, oldest miss first gives %s (section 3.4)", k,
                               key_text(dtlb_tb.u_scoreboard.walk_log[start + k]), key_text(order[k])));
                break;
            end
        end
        wait_walks(300);
    endtask

    // From an empty queue with miss_ready low: the first four misses fill
    // the top's miss buffer, the rest wait in entries 4 to 7.
    task automatic miss_order_high(int round, int groups[$]);
        page_key_t order[$];
        int        next;
        int        start;
        next = 0;
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_HELD;
        cycles(2);
        start = dtlb_tb.u_scoreboard.walk_log.size();
        queue_misses(round, groups, next, order);
        cycles(8);
        check_walk_order(order, start);
    endtask

    // Entries 0 to 3 hold walks whose refills are held back, entries 4 to 7
    // four misses that fill the top's miss buffer. The held refills are
    // then released, and new misses wait in entries 0 to 3.
    task automatic miss_order_low(int round, int groups[$]);
        page_key_t held[$];
        page_key_t order[$];
        int        next;
        int        start;
        int        waited;
        next = 0;
        for (int k = 0; k < 4; k++) begin
            dtlb_tb.u_l2.hold(order_page(round, k, k % 2));
        end
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        queue_misses(round, '{1, 1, 1, 1}, next, held);
        waited = 0;
        while (dtlb_tb.u_l2.pending_walks() < 4 && waited < 100) begin
            @(posedge core_clk);
            waited++;
        end
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_HELD;
        cycles(2);
        start = dtlb_tb.u_scoreboard.walk_log.size();
        queue_misses(round, '{1, 1, 1, 1}, next, order);
        cycles(8);
        foreach (held[k]) begin
            dtlb_tb.u_l2.release_page(held[k]);
        end
        waited = 0;
        while (dtlb_tb.u_l2.pending_walks() > 0 && waited < 100) begin
            @(posedge core_clk);
            waited++;
        end
        cycles(REFILL_SETTLE);
        queue_misses(round, groups, next, order);
        cycles(8);
        check_walk_order(order, start);
    endtask

    // Waits until the L2 model holds the given number of walks
    task automatic wait_pending_walks(int count);
        int waited;
        waited = 0;
        while (dtlb_tb.u_l2.pending_walks() != count && waited < 200) begin
            @(posedge core_clk);
            waited++;
        end
    endtask

    // A pair of misses in every pair of queue entries i < j. The other six
    // entries wait for held refills, so the pair takes exactly entries i and
    // j, and its walks must leave first candidate first.
    task automatic miss_order_pairs(int round);
        page_key_t at [8];
        int        next;
        next = 0;
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        for (int e = 0; e < 8; e++) begin
            at[e] = order_page(round, next, next % 2);
            dtlb_tb.u_l2.hold(at[e]);
            request(0, at[e]);
            next++;
            drain();
        end
        wait_pending_walks(8);
        for (int i = 0; i < 8; i++) begin
            for (int j = i + 1; j < 8; j++) begin
                page_key_t first;
                page_key_t second;
                int        start;
                int        waited;
                dtlb_tb.u_l2.release_page(at[i]);
                dtlb_tb.u_l2.release_page(at[j]);
                wait_pending_walks(6);
                cycles(10);
                first = order_page(round, next, i % 2);
                second = order_page(round, next + 1, i % 2 + j % 3);
                next += 2;
                dtlb_tb.u_l2.hold(first);
                dtlb_tb.u_l2.hold(second);
                start = dtlb_tb.u_scoreboard.walk_log.size();
                request(0, first);
                request(1, second);
                drain();
                waited = 0;
                while (dtlb_tb.u_scoreboard.walk_log.size() < start + 2 && waited < 100) begin
                    @(posedge core_clk);
                    waited++;
                end
                if (dtlb_tb.u_scoreboard.walk_log.size() < start + 2
                    || dtlb_tb.u_scoreboard.walk_log[start] != first
                    || dtlb_tb.u_scoreboard.walk_log[start + 1] != second) begin
                    fail($sformatf("paired misses in queue entries %0d and %0d: walks do not leave first candidate first (section 3.4)",
                                   i, j));
                end
                at[i] = first;
                at[j] = second;
            end
        end
        dtlb_tb.u_l2.release_all();
        wait_walks(300);
    endtask

    // Misses in bank slots a and c of one cycle. Slot 1 of a bank is taken
    // by the higher port, behind a resident page or the other miss.
    function automatic void slot_lookups(int a, int c, page_key_t resident [BANKS], inout int next,
                                         output page_key_t lookups[$], output page_key_t missed[$]);
        lookups.delete();
        missed.delete();
        for (int b = 0; b < BANKS; b++) begin
            bit low;
            bit high;
            low = a == 2 * b || c == 2 * b;
            high = a == 2 * b + 1 || c == 2 * b + 1;
            if (low) begin
                page_key_t fresh;
                fresh = make_key({16'h0006, 18'(next++), 2'(b)});
                lookups.push_back(fresh);
                missed.push_back(fresh);
            end else if (high) begin
                lookups.push_back(resident[b]);
            end
            if (high) begin
                page_key_t fresh;
                fresh = make_key({16'h0006, 18'(next++), 2'(b)});
                lookups.push_back(fresh);
                missed.push_back(fresh);
            end
        end
    endfunction

    // Two misses of one cycle in every two of the eight bank slots. Both
    // enter the empty queue and walk without a repeated request.
    task automatic miss_slot_pairs();
        page_key_t resident [BANKS];
        int        next;
        wait_walks(400);
        invalidate(INV_ALL, make_key(36'h0));
        for (int b = 0; b < BANKS; b++) begin
            resident[b] = make_key({16'h0006, 18'd0, 2'(b)});
        end
        touch('{resident[0], resident[1], resident[2], resident[3]});
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        next = 1;
        for (int a = 0; a < 8; a++) begin
            for (int c = a + 1; c < 8; c++) begin
                page_key_t lookups[$];
                page_key_t missed[$];
                int        start;
                int        waited;
                slot_lookups(a, c, resident, next, lookups, missed);
                start = dtlb_tb.u_scoreboard.walk_log.size();
                foreach (lookups[p]) begin
                    request(p, lookups[p]);
                end
                drain();
                waited = 0;
                while (dtlb_tb.u_scoreboard.walk_log.size() < start + 2 && waited < 60) begin
                    @(posedge core_clk);
                    waited++;
                end
                foreach (missed[k]) begin
                    if (start + k >= dtlb_tb.u_scoreboard.walk_log.size()
                        || dtlb_tb.u_scoreboard.walk_log[start + k] != missed[k]) begin
                        fail($sformatf("misses in bank slots %0d and %0d of one cycle: walk %0d is not %s (section 3.4)",
                                       a, c, k, key_text(missed[k])));
                        break;
                    end
                end
                wait_walks(100);
            end
        end
    endtask

    // Page k of an age sequence. All pages of a sequence share one 2 MB
    // page, ASID and VMID, and the ASIDs are mostly ones.
    function automatic page_key_t age_page(int round, int k);
        return make_key({18'(18'h05000 + round), 18'(k)}, ~16'(round), 8'(8'ha0 + round));
    endfunction

    // An older miss waits unsent in queue entry first and a younger one in
    // entry second, with the top's miss buffer full. The refill that frees
    // entry second is written while the older miss waits, and does not cover
    // it. The walks then leave in the order of the misses.
    task automatic miss_order_ages(int round, int first, int second);
        page_key_t held [8];
        page_key_t order[$];
        page_key_t pages[$];
        int        fillers;
        int        next;
        int        start;
        longint    since;
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        invalidate(INV_ALL, make_key(36'h0));
        next = 0;

        // every entry waits for a held refill
        for (int e = 0; e < 8; e++) begin
            held[e] = age_page(round, next++);
            pages.push_back(held[e]);
            dtlb_tb.u_l2.hold(held[e]);
            request(0, held[e]);
            drain();
        end
        wait_pending_walks(8);

        // four entries refilled and taken again by walks that fill the top's buffer
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_HELD;
        fillers = 0;
        for (int e = 0; e < 8 && fillers < 4; e++) begin
            if (e != first && e != second) begin
                dtlb_tb.u_l2.release_page(held[e]);
                fillers++;
            end
        end
        wait_pending_walks(4);
        cycles(REFILL_SETTLE);
        start = dtlb_tb.u_scoreboard.walk_log.size();
        for (int k = 0; k < 4; k++) begin
            page_key_t filler;
            filler = age_page(round, next++);
            pages.push_back(filler);
            order.push_back(filler);
            request(0, filler);
            drain();
        end
        cycles(8);

        // the older miss, then the younger one
        for (int s = 0; s < 2; s++) begin
            page_key_t waiting;
            dtlb_tb.u_l2.release_page(held[s == 0 ? first : second]);
            wait_pending_walks(3 - s);
            cycles(REFILL_SETTLE);
            waiting = age_page(round, next++);
            pages.push_back(waiting);
            order.push_back(waiting);
            request(0, waiting);
            drain();
        end
        cycles(8);
        dtlb_tb.u_l2.release_all();
        check_walk_order(order, start);

        // every refill was installed
        since = current_cycle;
        foreach (pages[k]) begin
            request(k % PORTS, pages[k]);
        end
        drain();
        foreach (pages[k]) begin
            if (!page_hits(pages[k], since)) begin
                fail($sformatf("%s misses after its refill, queue entries %0d and %0d in round %0d",
                               key_text(pages[k]), first, second, round));
                break;
            end
        end
    endtask

    // Every ordered pair of queue entries
    task automatic miss_order_entry_ages(int round);
        for (int first = 0; first < 8; first++) begin
            for (int second = 0; second < 8; second++) begin
                if (first != second) begin
                    miss_order_ages(round++, first, second);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Traffic generators
    // ------------------------------------------------------------------------

    // Six requests per cycle with at most two distinct pages per bank
    task automatic push_conflict_free(page_key_t pool [int][$], int count);
        for (int k = 0; k < count; k++) begin
            page_key_t pair [BANKS][2];
            for (int b = 0; b < BANKS; b++) begin
                int first;
                int second;
                first = random_below(pool[b].size());
                second = (first + 1 + random_below(pool[b].size() - 1)) % pool[b].size();
                pair[b][0] = pool[b][first];
                pair[b][1] = pool[b][second];
            end
            for (int p = 0; p < PORTS; p++) begin
                request(p, pair[random_below(BANKS)][random_below(2)], random_below(2) == 1);
            end
        end
    endtask

    task automatic push_random(page_key_t pool[$], int count, int ports_mask = 6'b111111);
        for (int k = 0; k < count; k++) begin
            for (int p = 0; p < PORTS; p++) begin
                if (ports_mask[p]) begin
                    request(p, pool[random_below(pool.size())], random_below(4) == 0);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Run end
    // ------------------------------------------------------------------------

    function automatic void conclude();
        if (concluded) begin
            return;
        end
        concluded = 1'b1;
        $display("statistics: requests %0d responses %0d hits %0d misses %0d faults %0d late %0d walks %0d refills %0d installs %0d drops %0d ahb %0d (errors %0d, command waits up to %0d) max latency %0d max waiting %0d",
                 dtlb_tb.u_scoreboard.accepted_requests, dtlb_tb.u_scoreboard.responses,
                 dtlb_tb.u_scoreboard.hits, dtlb_tb.u_scoreboard.misses, dtlb_tb.u_scoreboard.faults,
                 dtlb_tb.u_scoreboard.late_responses, dtlb_tb.u_scoreboard.walks,
                 dtlb_tb.u_scoreboard.refills, model().installs, model().drops,
                 dtlb_tb.u_ahb.transfers, dtlb_tb.u_ahb.error_responses, dtlb_tb.u_ahb.command_waits_max,
                 dtlb_tb.u_scoreboard.max_latency, dtlb_tb.u_scoreboard.max_waiting);
        $display("FIGURE cycles %0d", current_cycle);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d failures in run %s", failures, test);
        end
        $finish;
    endfunction

    task automatic finish();
        drain();
        wait_walks(400);
        drain();
        if (!dtlb_tb.u_scoreboard.idle()) begin
            fail("requests left unanswered at the end of the run");
        end
        conclude();
    endtask

    // ------------------------------------------------------------------------
    // workload: warm refills, then six conflict-free requests per cycle
    // ------------------------------------------------------------------------

    task automatic run_workload();
        page_key_t pool [int][$];
        page_key_t pages[$];
        real       rate;
        for (int b = 0; b < BANKS; b++) begin
            for (int n = 0; n < 8; n++) begin
                pool[b].push_back(make_key(small_page(b, n)));
                pages.push_back(make_key(small_page(b, n)));
            end
        end
        touch(pages);

        dtlb_tb.u_scoreboard.measure_start = current_cycle + 1;
        dtlb_tb.u_scoreboard.measuring = 1'b1;
        push_conflict_free(pool, 2500);
        drain(6000);
        dtlb_tb.u_scoreboard.measuring = 1'b0;

        rate = real'(dtlb_tb.u_scoreboard.measured_responses)
             / real'(dtlb_tb.u_scoreboard.last_measured - dtlb_tb.u_scoreboard.first_measured + 1);
        $display("FIGURE translations_per_cycle %0.3f", rate);
        $display("FIGURE lookup_latency_cycles %0d", dtlb_tb.u_scoreboard.measured_latency);
        if (dtlb_tb.u_scoreboard.measured_responses != 2500 * PORTS) begin
            fail($sformatf("%0d responses in the measured window, %0d requested",
                           dtlb_tb.u_scoreboard.measured_responses, 2500 * PORTS));
        end
        if (rate < 6.0 || dtlb_tb.u_scoreboard.measured_latency != 6) begin
            fail($sformatf("conflict-free traffic gives %0.3f translations per cycle and latency %0d (6.0 and 6 specified)",
                           rate, dtlb_tb.u_scoreboard.measured_latency));
        end
    endtask

    // ------------------------------------------------------------------------
    // conflict: replay under six-wide traffic with back-to-back 2 MB refills
    // ------------------------------------------------------------------------

    task automatic run_conflict();
        page_key_t crowd[$];
        page_key_t small_pages[$];
        page_key_t bank0[$];
        page_key_t target;
        for (int r = 0; r < 4; r++) begin
            dtlb_tb.u_l2.add_region(make_key(large_page(r, 0)), SIZE_2M, 1'b0);
        end
        for (int b = 0; b < BANKS; b++) begin
            for (int n = 0; n < 6; n++) begin
                small_pages.push_back(make_key(small_page(b, n)));
            end
        end
        dtlb_tb.u_l2.delay_min = 2;
        dtlb_tb.u_l2.delay_max = 6;

        // random pages: many distinct pages per bank, and 2 MB pages that
        // miss at many offsets and refill back to back
        for (int k = 0; k < 900; k++) begin
            for (int p = 0; p < PORTS; p++) begin
                if (random_below(2) == 0) begin
                    request(p, small_pages[random_below(small_pages.size())], random_below(2) == 1);
                end else begin
                    request(p, make_key(large_page(random_below(4), random_below(512))));
                end
            end
        end
        drain(8000);
        wait_walks(400);

        // six pages of bank 0 every cycle while a 4 KB refill takes both slots
        for (int n = 0; n < PORTS; n++) begin
            bank0.push_back(make_key(small_page(0, 20 + n)));
        end
        touch(bank0);
        target = make_key(small_page(0, 40));
        dtlb_tb.u_l2.hold(target);
        request(0, target);
        drain();
        cycles(20);
        for (int k = 0; k < 24; k++) begin
            for (int p = 0; p < PORTS; p++) begin
                request(p, bank0[p]);
            end
        end
        cycles(3);
        dtlb_tb.u_l2.release_all();
        drain();
        wait_walks(200);
        expect_hit(target);

        // more pages of bank 0 than it holds, from every port, so its own
        // refills keep taking its slots while ports wait with a request behind
        crowd.delete();
        for (int n = 0; n < 40; n++) begin
            crowd.push_back(make_key(small_page(0, 300 + n)));
        end
        dtlb_tb.u_l2.delay_min = 1;
        dtlb_tb.u_l2.delay_max = 4;
        for (int k = 0; k < 150; k++) begin
            for (int p = 0; p < PORTS; p++) begin
                request(p, crowd[random_below(crowd.size())]);
            end
        end
        drain(8000);
        wait_walks(400);
    endtask

    // ------------------------------------------------------------------------
    // order: case R2 (six pages on bank 0, then other banks) and case R5
    // ------------------------------------------------------------------------

    // Case C5 on bank 0, from an idle design. Ports 2 and 4 lose to ports 0
    // and 1 and take both slots as replays in the next cycle, where ports 1
    // (A) and 3 (B) lose. Port 3 then holds A in S0 behind its waiting B,
    // and port 5 arrives with A, so ports 1 and 5 share slot 0 and port 3's
    // B takes slot 1. The answers are listed by port as cycles after the
    // first requests are pushed.
    task automatic replay_merge_case(page_key_t bank0[$]);
        page_key_t a;
        page_key_t b;
        string     heard [PORTS];
        string     answers;
        string     expected;
        a = bank0[4];
        b = bank0[5];
        expected = "0: 7, 1: 7 9, 2: 8, 3: 9 10, 4: 8, 5: 9";

        @(posedge core_clk);
        request(0, bank0[0]);
        request(1, bank0[1]);
        request(1, a);
        request(2, bank0[2]);
        request(4, bank0[3]);
        @(posedge core_clk);
        request(3, b);
        request(3, a);
        @(posedge core_clk);
        request(5, a);
        for (int k = 3; k <= 16; k++) begin
            @(posedge core_clk);
            for (int p = 0; p < PORTS; p++) begin
                if (dtlb_tb.resp_valid[p]) begin
                    heard[p] = {heard[p], $sformatf(" %0d", k)};
                end
            end
        end
        drain();

        answers = "";
        for (int p = 0; p < PORTS; p++) begin
            answers = {answers, p > 0 ? ", " : "", $sformatf("%0d:", p), heard[p]};
        end
        if (answers != expected) begin
            fail($sformatf("case C5 answers the ports in cycles %s, sections 3.2 and 3.3 give %s", answers, expected));
        end
    endtask

    task automatic run_order();
        page_key_t bank0[$];
        page_key_t others [int][$];
        page_key_t pages[$];
        for (int n = 0; n < 12; n++) begin
            bank0.push_back(make_key(small_page(0, n)));
            pages.push_back(bank0[n]);
        end
        for (int b = 1; b < BANKS; b++) begin
            for (int n = 0; n < 3; n++) begin
                others[b].push_back(make_key(small_page(b, n)));
                pages.push_back(others[b][n]);
            end
        end
        touch(pages);
        replay_merge_case(bank0);

        for (int round = 0; round < 24; round++) begin
            page_key_t chosen[$];
            int        late_a;
            int        late_b;
            chosen = bank0;
            chosen.shuffle();
            for (int p = 0; p < PORTS; p++) begin
                request(p, chosen[p]);
            end
            late_a = round % 2 == 0 ? 4 : 2;
            late_b = round % 2 == 0 ? 5 : 3;
            request(late_a, others[1][random_below(3)]);
            request(late_b, others[2][random_below(3)]);
            if (round % 3 == 0) begin
                request(late_a, others[3][random_below(3)]);
            end
            drain();
        end

        // R5: port 5 loses, then its latency returns to six
        request(0, bank0[0]);
        request(1, bank0[1]);
        request(5, bank0[2]);
        for (int k = 0; k < 12; k++) begin
            request(5, others[3][k % 3]);
        end
        drain();
        if (dtlb_tb.u_scoreboard.late_responses == 0) begin
            fail("no request met a conflict in the order run");
        end
        if (dtlb_tb.u_scoreboard.last_latency[5] != 6) begin
            fail($sformatf("port 5 latency %0d after its conflict cleared (6 expected)",
                           dtlb_tb.u_scoreboard.last_latency[5]));
        end
    endtask

    // ------------------------------------------------------------------------
    // merge: case R3, one page from several ports with their own faults
    // ------------------------------------------------------------------------

    function automatic page_key_t slot_page(int bank, int n);
        return make_key(small_page(bank, 80 + n));
    endfunction

    // One merged pair on a resident page, from an idle design. For slot 1
    // three other ports bring three more pages of the bank a cycle earlier,
    // so the highest of them loses and its replay takes slot 0 in the
    // pair's issue cycle. Answer cycles count from the first push.
    task automatic merge_slot_case(int bank, int slot, int leader, int member);
        int    due [PORTS];
        int    others[$];
        string heard [PORTS];
        string answers;
        string expected;
        for (int p = 0; p < PORTS; p++) begin
            due[p] = 0;
            if (p != leader && p != member) begin
                others.push_back(p);
            end
        end

        @(posedge core_clk);
        if (slot == 1) begin
            request(others[0], slot_page(bank, 1));
            request(others[1], slot_page(bank, 2));
            request(others[3], slot_page(bank, 3));
            due[others[0]] = 7;
            due[others[1]] = 7;
            due[others[3]] = 8;
            @(posedge core_clk);
        end
        request(leader, slot_page(bank, 0), 1'b0);
        request(member, slot_page(bank, 0), 1'b1);
        due[leader] = 7 + slot;
        due[member] = 7 + slot;
        for (int k = slot + 1; k <= 14; k++) begin
            @(posedge core_clk);
            for (int p = 0; p < PORTS; p++) begin
                if (dtlb_tb.resp_valid[p]) begin
                    heard[p] = {heard[p], $sformatf(" %0d", k)};
                end
            end
        end
        drain();

        answers = "";
        expected = "";
        for (int p = 0; p < PORTS; p++) begin
            answers = {answers, p > 0 ? ", " : "", $sformatf("%0d:", p), heard[p]};
            expected = {expected, p > 0 ? ", " : "", $sformatf("%0d:", p),
                        due[p] > 0 ? $sformatf(" %0d", due[p]) : ""};
        end
        if (answers != expected) begin
            fail($sformatf("ports %0d and %0d merged in bank %0d slot %0d answer in cycles %s, sections 3.2 and 3.3 give %s",
                           leader, member, bank, slot, answers, expected));
        end
    endtask

    // Every pair of ports merged in every slot of every bank
    task automatic merge_slot_sweep();
        page_key_t pages[$];
        int        failed;
        for (int b = 0; b < BANKS; b++) begin
            for (int n = 0; n < 4; n++) begin
                pages.push_back(slot_page(b, n));
            end
        end
        touch(pages);

        failed = failures;
        for (int b = 0; b < BANKS && failures == failed; b++) begin
            for (int slot = 0; slot < 2 && failures == failed; slot++) begin
                for (int leader = 0; leader < PORTS - 1 && failures == failed; leader++) begin
                    for (int member = leader + 1; member < PORTS && failures == failed; member++) begin
                        merge_slot_case(b, slot, leader, member);
                    end
                end
            end
        end
    endtask

    task automatic run_merge();
        page_key_t pages[$];
        page_key_t shared;
        page_key_t other_asid;
        for (int combo = 0; combo < 8; combo++) begin
            page_key_t key;
            logic [9:0] attr;
            key = make_key(small_page(combo % 4, 60 + combo));
            attr = 10'(random_number()) & 10'b1111100100;
            attr[ATTR_R] = combo[0];
            attr[ATTR_W] = combo[1];
            attr[ATTR_U] = combo[2];
            attr[ATTR_G] = 1'b0;
            dtlb_tb.u_l2.attr_override[key] = attr;
            pages.push_back(key);
        end
        touch(pages);

        // all six ports on one page in one cycle, loads and stores, user and supervisor
        foreach (pages[i]) begin
            for (int p = 0; p < PORTS; p++) begin
                request(p, pages[i], p % 2 == 1);
            end
            for (int p = 0; p < PORTS; p++) begin
                request(p, pages[i], p % 2 == 0);
            end
            drain();
        end

        // two pages of one bank shared out over the ports
        for (int k = 0; k < 8; k++) begin
            for (int p = 0; p < PORTS; p++) begin
                request(p, pages[(p + k) % 2 == 0 ? 0 : 4], random_below(2) == 1);
            end
        end
        drain();

        merge_slot_sweep();

        // a global page looked up with two ASIDs in one cycle
        shared = make_key(small_page(1, 70));
        other_asid = make_key(small_page(1, 70), 16'h0009);
        dtlb_tb.u_l2.add_region(shared, SIZE_4K, 1'b1);
        touch('{shared});
        for (int p = 0; p < PORTS; p++) begin
            request(p, p < 3 ? shared : other_asid, p == 2 || p == 5);
        end
        drain();
        expect_hit(other_asid);

        global_sweep();
    endtask

    // ------------------------------------------------------------------------
    // walks: case R4, one walk per page, large pages, held and full queue
    // ------------------------------------------------------------------------

    task automatic run_walks();
        page_key_t quarter[$];
        page_key_t region_key;
        page_key_t crowd[$];
        page_key_t single;
        page_key_t odd;
        page_key_t blocker;
        int        copies [BANKS];
        int        start;
        int        walks_of_single;
        longint    walks_before;

        // four 4 KB pages of one 2 MB page, from a clean TLB
        region_key = make_key(large_page(5, 0));
        dtlb_tb.u_l2.add_region(region_key, SIZE_2M, 1'b0);
        dtlb_tb.u_l2.delay_min = 10;
        dtlb_tb.u_l2.delay_max = 16;
        for (int b = 0; b < BANKS; b++) begin
            quarter.push_back(make_key(large_page(5, b)));
        end
        walks_before = dtlb_tb.u_scoreboard.walks;
        for (int b = 0; b < BANKS; b++) begin
            request(b, quarter[b]);
        end
        drain();
        wait_walks(200);
        if (dtlb_tb.u_scoreboard.walks - walks_before > 4) begin
            fail($sformatf("%0d walks for four 4 KB pages", dtlb_tb.u_scoreboard.walks - walks_before));
        end
        touch(quarter);
        count_copies(region_key, 3, copies);
        for (int b = 0; b < BANKS; b++) begin
            if (copies[b] != 1) begin
                fail($sformatf("bank %0d holds %0d entries of the 2 MB page", b, copies[b]));
            end
        end

        // a page looked up every cycle while its walk is outstanding
        single = make_key(small_page(2, 80));
        dtlb_tb.u_l2.delay_min = 40;
        dtlb_tb.u_l2.delay_max = 40;
        walks_before = dtlb_tb.u_scoreboard.walks;
        for (int k = 0; k < 60; k++) begin
            request(0, single);
        end
        drain();
        wait_walks(200);
        if (dtlb_tb.u_scoreboard.walks - walks_before != 1) begin
            fail($sformatf("%0d walks for one page looked up every cycle", dtlb_tb.u_scoreboard.walks - walks_before));
        end
        expect_hit(single);

        // the same page as the second miss of every cycle, behind a page
        // whose walk is held
        blocker = make_key(small_page(0, 82));
        single = make_key(small_page(2, 81));
        dtlb_tb.u_l2.hold(blocker);
        start = dtlb_tb.u_scoreboard.walk_log.size();
        for (int k = 0; k < 60; k++) begin
            request(0, blocker);
            request(1, single);
        end
        drain();
        cycles(REFILL_SETTLE);
        walks_of_single = 0;
        for (int w = start; w < dtlb_tb.u_scoreboard.walk_log.size(); w++) begin
            walks_of_single += int'(dtlb_tb.u_scoreboard.walk_log[w] == single);
        end
        if (walks_of_single != 1) begin
            fail($sformatf("%0d walks for one page looked up every cycle as the second miss", walks_of_single));
        end
        dtlb_tb.u_l2.release_all();
        wait_walks(200);
        expect_hit(single);
        expect_hit(blocker);

        // misses while miss_ready is held low, more than the queue holds
        dtlb_tb.u_l2.delay_min = 4;
        dtlb_tb.u_l2.delay_max = 8;
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_HELD;
        for (int i = 0; i < 12; i++) begin
            crowd.push_back(make_key(small_page(i % 4, 100 + i)));
            request(i % PORTS, crowd[i]);
        end
        drain();
        cycles(40);
        if (!dtlb_tb.miss_valid) begin
            fail("no walk offered while miss_ready is held low");
        end
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        walks_before = dtlb_tb.u_scoreboard.walks;
        cycles(60);
        if (dtlb_tb.u_scoreboard.walks - walks_before > 8) begin
            fail($sformatf("%0d walks from a queue of eight", dtlb_tb.u_scoreboard.walks - walks_before));
        end
        touch(crowd);

        // random miss_ready with traffic
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_RANDOM;
        crowd.delete();
        for (int i = 0; i < 24; i++) begin
            crowd.push_back(make_key(small_page(i % 4, 140 + i)));
        end
        push_random(crowd, 60);
        drain();
        touch(crowd);
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;

        // a refill of reserved size is dropped
        odd = make_key(small_page(3, 120));
        dtlb_tb.u_l2.reserved_size.push_back(odd);
        request(0, odd);
        drain();
        wait_walks(200);
        expect_hit(odd, 1'b0);

        // a 2 MB page over the 4 KB pages of its range at several entries
        multi_hit_sweep('{31, 28, 20, 16, 12, 7, 0});

        // walks leave oldest miss first, each page with a VMID of its own
        wait_walks(400);
        miss_order_high(1, '{1, 1, 1, 1, 2, 2});
        miss_order_high(2, '{1, 1, 1, 1, 1, 2, 1});
        miss_order_high(3, '{2, 2, 2, 2});
        miss_order_high(4, '{1, 2, 1, 2, 1, 1});
        miss_order_low(5, '{2, 2});
        miss_order_low(6, '{1, 2, 1});
        miss_order_low(7, '{1, 1, 1, 1});
        miss_order_pairs(8);
        miss_slot_pairs();
        miss_order_entry_ages(0);
    endtask

    // ------------------------------------------------------------------------
    // ahb: registers, errors, entry reads, invalidations, parity, case R6
    // ------------------------------------------------------------------------

    task automatic check_register_file();
        logic [7:0] unlisted[$];
        logic [7:0] read_only[$];
        ahb_result_t result;
        dtlb_tb.u_ahb.read_expect(REG_INFO, 32'h0000_0420);
        dtlb_tb.u_ahb.read_expect(REG_STATUS, 32'h0000_0001);
        dtlb_tb.u_ahb.write_register(REG_INV_VPN_LO, 32'ha5a5_5a5a);
        dtlb_tb.u_ahb.write_register(REG_INV_VPN_HI, 32'hffff_ffff);
        dtlb_tb.u_ahb.write_register(REG_INV_ID, 32'hffff_ffff);
        dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, 32'hffff_ffff);
        dtlb_tb.u_ahb.read_expect(REG_INV_VPN_LO, 32'ha5a5_5a5a);
        dtlb_tb.u_ahb.read_expect(REG_INV_VPN_HI, 32'h0000_000f);
        dtlb_tb.u_ahb.read_expect(REG_INV_ID, 32'h00ff_ffff);
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_SEL, 32'h0000_031f);
        dtlb_tb.u_ahb.write_register(REG_INV_VPN_LO, 32'h1234_5678);
        dtlb_tb.u_ahb.read_expect(REG_INV_VPN_LO, 32'h1234_5678);
        dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, 32'h0000_0000);
        dtlb_tb.u_ahb.read_expect(REG_INV_CMD, 32'h0);
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_CMD, 32'h0);
        dtlb_tb.u_ahb.read_expect(REG_PARITY_CLEAR, 32'h0);

        unlisted = '{8'h08, 8'h0c, 8'h28, 8'h2c, 8'h44, 8'h48, 8'h4c, 8'h58, 8'h5c, 8'h60, 8'h80, 8'hfc};
        foreach (unlisted[u]) begin
            dtlb_tb.u_ahb.access(unlisted[u], 1'b0, 32'h0, 1, result);
            dtlb_tb.u_ahb.access(unlisted[u], 1'b1, 32'hffff_ffff, 1, result);
        end
        read_only = '{REG_INFO, REG_STATUS, REG_ENTRY_TAG_LO, REG_ENTRY_TAG_HI, REG_ENTRY_ID,
                      REG_ENTRY_PPN_LO, REG_ENTRY_PPN_HI, REG_PARITY_LOG};
        foreach (read_only[r]) begin
            dtlb_tb.u_ahb.access(read_only[r], 1'b1, 32'hffff_ffff, 1, result);
        end
        dtlb_tb.u_ahb.access(REG_INV_VPN_LO, 1'b1, 32'h0, 1, result, 3'd0);
        dtlb_tb.u_ahb.access(REG_INV_VPN_LO, 1'b1, 32'h0, 1, result, 3'd1);
        dtlb_tb.u_ahb.access(REG_INV_VPN_LO, 1'b0, 32'h0, 1, result, 3'd3);
        dtlb_tb.u_ahb.access(REG_INFO, 1'b0, 32'h0, 1, result, 3'd1);
        dtlb_tb.u_ahb.read_expect(REG_INFO, 32'h0000_0420);

        // wait states of another slave on the bus
        dtlb_tb.u_ahb.other_slave_waits(3);
        dtlb_tb.u_ahb.read_expect(REG_INV_VPN_LO, 32'h1234_5678);
    endtask

    // A 2 MB page and a global 1 GB page, each read back from all four
    // banks. Their PPNs carry set bits below and just above each size's
    // boundary, so a wrong mask shows in the read.
    task automatic large_page_reads();
        page_key_t pages[$];
        invalidate(INV_ALL, make_key(36'h0));
        dtlb_tb.u_l2.add_fixed_region(make_key(large_page(9, 0)), SIZE_2M, 1'b0, 36'h9_a5c3_e1ff);
        dtlb_tb.u_l2.add_fixed_region(make_key(huge_page(3, 0), 16'h0007, 8'h02), SIZE_1G, 1'b1, 36'h5_3c96_9a5b);
        pages.push_back(make_key(large_page(9, 9'h1a6)));
        pages.push_back(make_key(huge_page(3, 18'h2d5c9), 16'h0007, 8'h02));
        touch(pages);
        foreach (pages[k]) begin
            for (int b = 0; b < BANKS; b++) begin
                entry_image_t image;
                int index;
                index = model().index_of(b, pages[k]);
                if (index < 0) begin
                    fail($sformatf("%s is not held in bank %0d after its refill", key_text(pages[k]), b));
                    continue;
                end
                read_entry(b, index, 1'b0, image, 1'b1, 1'b1, pages[k]);
            end
        end
        dtlb_tb.u_l2.clear_regions();
        invalidate(INV_ALL, make_key(36'h0));
    endtask

    // Each page is looked up alone; the model decides hit or miss
    task automatic look_up_each(page_key_t pages[$]);
        foreach (pages[i]) begin
            request(i % PORTS, pages[i]);
        end
        drain();
    endtask

    task automatic read_page_entries(page_key_t pages[$]);
        foreach (pages[i]) begin
            for (int b = 0; b < BANKS; b++) begin
                int index;
                entry_image_t image;
                index = model().index_of(b, pages[i]);
                if (index >= 0) begin
                    read_entry(b, index, 1'b0, image);
                end
            end
        end
    endtask

    task automatic run_ahb();
        page_key_t pages[$];
        page_key_t victims[$];
        page_key_t global_page;
        page_key_t newcomer;
        entry_image_t image;
        logic [31:0] value;
        int index;

        check_register_file();
        large_page_reads();

        // pages of every size, ASID, VMID and a global page
        dtlb_tb.u_l2.add_region(make_key(large_page(6, 0)), SIZE_2M, 1'b0);
        dtlb_tb.u_l2.add_region(make_key(huge_page(1, 0)), SIZE_1G, 1'b0);
        global_page = make_key(small_page(3, 90), 16'h0007);
        dtlb_tb.u_l2.add_region(global_page, SIZE_4K, 1'b1);
        pages.push_back(make_key(small_page(0, 1)));
        pages.push_back(make_key(small_page(1, 2)));
        pages.push_back(make_key(small_page(2, 3)));
        pages.push_back(make_key(large_page(6, 5)));
        pages.push_back(make_key(huge_page(1, 18'h1234b)));
        pages.push_back(global_page);
        pages.push_back(make_key(small_page(0, 4), 16'h0007));
        pages.push_back(make_key(small_page(1, 5), 16'h0007));
        pages.push_back(make_key(small_page(2, 6), 16'h0005, 8'h02));
        pages.push_back(make_key(small_page(3, 7), 16'h0007, 8'h02));
        touch(pages);
        read_page_entries(pages);
        read_entry(3, 31, 1'b0, image);

        // invalidation of each kind; the model decides every later outcome
        invalidate(INV_BY_VA, pages[0]);
        look_up_each(pages);
        invalidate(INV_BY_VA, make_key(large_page(6, 77)));
        look_up_each(pages);
        touch(pages);
        invalidate(INV_BY_ASID, make_key(36'h0, 16'h0007, 8'h01));
        look_up_each(pages);
        touch(pages);
        invalidate(INV_BY_VMID, make_key(36'h0, 16'h0000, 8'h02));
        look_up_each(pages);
        touch(pages);
        read_page_entries(pages);
        invalidate(INV_ALL, make_key(36'h0));
        look_up_each(pages);
        touch(pages);

        // parity injection, logging and the overwriting refill
        clear_parity_log();
        read_parity_log(value);
        index = model().index_of(1, pages[1]);
        read_entry(1, index, 1'b1, image);
        read_entry(1, index, 1'b0, image);
        expect_hit(pages[1], 1'b0);
        read_parity_log(value);
        wait_walks(200);
        expect_hit(pages[1]);
        read_entry(1, index, 1'b0, image);
        clear_parity_log();
        read_parity_log(value);
        if (value != 0) begin
            fail($sformatf("PARITY_LOG reads %08h after PARITY_CLEAR", value));
        end

        // pseudo-LRU victim of a full bank, one lookup at a time
        invalidate(INV_ALL, make_key(36'h0));
        for (int n = 0; n < ENTRIES; n++) begin
            victims.push_back(make_key(small_page(0, 200 + n)));
            touch('{victims[n]});
        end
        foreach (victims[n]) begin
            if (n % 3 == 1) begin
                expect_hit(victims[n]);
            end
        end
        newcomer = make_key(small_page(0, 250));
        touch('{newcomer});
        index = model().index_of(0, newcomer);
        read_entry(0, index, 1'b0, image);
        foreach (victims[n]) begin
            request(0, victims[n]);
            drain();
            wait_walks(100);
        end
        evict_every_entry();

        // R6: fabric reset during an entry read, then an invalidation in the
        // first cycle after the reset
        touch(pages);
        fork
            read_entry(2, 0, 1'b0, image, 1'b0);
            begin
                wait (dtlb_tb.u_ahb.data_phase && dtlb_tb.u_ahb.current_address == REG_ENTRY_CMD);
                fabric_cycles(1);
                #(1.3ns);
                fabric_rst_n = 1'b0;
            end
        join
        fabric_cycles(5);
        begin
            operation_t  op;
            ahb_result_t result;
            @(negedge fabric_clk);
            fabric_rst_n = 1'b1;
            op = model().begin_invalidate(INV_ALL, make_key(36'h0), current_cycle);
            dtlb_tb.u_ahb.access(REG_INV_CMD, 1'b1, 32'd3, 0, result, 3'd2, 1'b1);
            if (result.waits < 2) begin
                fail($sformatf("transfer in the first cycle after fabric reset completes after %0d wait states",
                               result.waits));
            end
            close_abandoned(current_cycle);
            model().end_operation(op, current_cycle);
        end
        look_up_each(pages);
        foreach (pages[i]) begin
            if (page_hits(pages[i], current_cycle - 40)) begin
                fail($sformatf("%s hits after the invalidation that followed the fabric reset", key_text(pages[i])));
            end
        end
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_TAG_LO, 32'h0);
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_TAG_HI, 32'h0);
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_ID, 32'h0);
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_PPN_LO, 32'h0);
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_PPN_HI, 32'h0);
        touch(pages);
    endtask

    // ------------------------------------------------------------------------
    // stale: case R7, a walk sent before an invalidation never installs
    // ------------------------------------------------------------------------

    task automatic stale_case(logic [1:0] kind, logic [35:0] base, logic [15:0] asid);
        page_key_t first;
        page_key_t second;
        page_key_t later[$];
        longint    walks_before;
        int        waited;
        first = make_key(base, asid);
        second = make_key(base + 1, asid);
        dtlb_tb.u_l2.add_region(first, SIZE_2M, 1'b0);
        dtlb_tb.u_l2.hold(second);
        walks_before = dtlb_tb.u_scoreboard.walks;
        request(0, first);
        request(1, second);
        drain();
        waited = 0;
        while (dtlb_tb.u_scoreboard.walks - walks_before < 2 && waited < 200) begin
            @(posedge core_clk);
            waited++;
        end
        if (dtlb_tb.u_scoreboard.walks - walks_before != 2) begin
            fail($sformatf("%0d walks for two missed pages of one 2 MB page", dtlb_tb.u_scoreboard.walks - walks_before));
        end
        cycles(60);
        expect_hit(first);
        expect_hit(second);

        dtlb_tb.u_l2.remap(first);
        invalidate(kind, first);
        dtlb_tb.u_l2.release_all();
        for (int k = 0; k < 40; k++) begin
            request(k % PORTS, k % 2 == 0 ? first : second);
        end
        drain();
        wait_walks(200);
        later = '{first, second, make_key(base + 9'h1ff, asid), make_key(base + 9'h42, asid)};
        touch(later);
        for (int k = 0; k < 20; k++) begin
            request(k % PORTS, later[k % 4]);
        end
        drain();
    endtask

    task automatic run_stale();
        stale_case(INV_BY_VA, 36'h200, ASID);
        stale_case(INV_BY_ASID, 36'h400, 16'h0011);
        stale_case(INV_ALL, 36'h600, ASID);

        // the held refill returns while the invalidation is in flight
        begin
            page_key_t first;
            page_key_t second;
            first = make_key(36'h800);
            second = make_key(36'h801);
            dtlb_tb.u_l2.add_region(first, SIZE_2M, 1'b0);
            dtlb_tb.u_l2.hold(second);
            request(0, first);
            request(1, second);
            drain();
            cycles(80);
            dtlb_tb.u_l2.remap(first);
            fork
                invalidate(INV_BY_VA, first);
                begin
                    cycles(6);
                    dtlb_tb.u_l2.release_all();
                end
            join
            for (int k = 0; k < 30; k++) begin
                request(k % PORTS, k % 2 == 0 ? first : second);
            end
            drain();
            wait_walks(200);
            touch('{first, second});
        end
    endtask

    // ------------------------------------------------------------------------
    // traffic: case R8, refills and invalidations under six-wide traffic
    // ------------------------------------------------------------------------

    function automatic void build_pool(output page_key_t pool[$], input int small_per_bank, input bit with_ids);
        pool.delete();
        dtlb_tb.u_l2.add_region(make_key(large_page(8, 0)), SIZE_2M, 1'b0);
        dtlb_tb.u_l2.add_region(make_key(large_page(9, 0), 16'h0006), SIZE_2M, 1'b0);
        dtlb_tb.u_l2.add_region(make_key(huge_page(2, 0)), SIZE_1G, 1'b0);
        dtlb_tb.u_l2.add_region(make_key(small_page(2, 300), 16'h0006), SIZE_4K, 1'b1);
        for (int b = 0; b < BANKS; b++) begin
            for (int n = 0; n < small_per_bank; n++) begin
                pool.push_back(make_key(small_page(b, n), (with_ids && n % 3 == 1) ? 16'h0006 : ASID,
                                        (with_ids && n % 5 == 4) ? 8'h02 : VMID));
            end
        end
        for (int n = 0; n < 6; n++) begin
            pool.push_back(make_key(large_page(8, 7 * n + 3)));
            pool.push_back(make_key(large_page(9, 5 * n + 1), 16'h0006));
            pool.push_back(make_key(huge_page(2, 18'h101 * n + 2)));
        end
        pool.push_back(make_key(small_page(2, 300), 16'h0006));
        pool.push_back(make_key(small_page(2, 300), 16'h0005));
    endfunction

    task automatic maintenance_loop(page_key_t pool[$], int gap, bit reads);
        while (!dtlb_tb.u_lsu.empty()) begin
            page_key_t key;
            int choice;
            cycles(gap / 2 + random_below(gap));
            key = pool[random_below(pool.size())];
            choice = random_below(10);
            if (choice < 5) begin
                dtlb_tb.u_l2.remap(key);
                invalidate(INV_BY_VA, key);
            end else if (choice < 6) begin
                dtlb_tb.u_l2.remap(key);
                invalidate(INV_BY_ASID, key);
            end else if (choice < 7) begin
                invalidate(INV_BY_VMID, key);
            end else if (choice < 8) begin
                invalidate(INV_ALL, key);
            end else if (reads) begin
                entry_image_t image;
                read_entry(random_below(BANKS), random_below(8), 1'b0, image);
            end
        end
    endtask

    task automatic run_traffic();
        page_key_t pool[$];
        build_pool(pool, 8, 1'b1);
        dtlb_tb.u_l2.delay_min = 3;
        dtlb_tb.u_l2.delay_max = 15;
        touch(pool);
        push_random(pool, 2200);
        maintenance_loop(pool, 120, 1'b1);
        drain();
    endtask

    // ------------------------------------------------------------------------
    // reset: each reset alone in mid-traffic
    // ------------------------------------------------------------------------

    // Case C8. Six pages of bank 0 arrive on every port in every cycle, so
    // the replay buffer holds entries when the core reset falls. The flood is
    // withdrawn once req_ready is low and six requests, two pages per bank at
    // most, wait through the reset instead. They must be accepted together
    // and be the only answers, all six cycles later.
    task automatic waiting_reset(page_key_t pool[$]);
        page_key_t crowd[$];
        longint    answered;
        int        ready_edge;
        int        answer_edge;
        int        answers;
        for (int n = 0; n < PORTS; n++) begin
            crowd.push_back(make_key(small_page(0, 60 + n)));
        end
        touch(crowd);

        for (int k = 0; k < 40; k++) begin
            for (int p = 0; p < PORTS; p++) begin
                request(p, crowd[(p + k) % PORTS]);
            end
        end
        cycles(12);
        fork
            core_reset(12);
            begin
                cycles(8);
                dtlb_tb.u_lsu.drop_all();
                for (int p = 0; p < PORTS; p++) begin
                    request(p, pool[p]);
                end
            end
        join

        // from the edge after core_rst_n rises
        ready_edge = -1;
        answer_edge = -1;
        answers = 0;
        answered = dtlb_tb.u_scoreboard.responses;
        for (int k = 1; k <= 20; k++) begin
            @(posedge core_clk);
            if (ready_edge < 0 && dtlb_tb.req_ready != 0) begin
                ready_edge = k;
                if (dtlb_tb.req_ready != 6'b111111 || dtlb_tb.req_valid != 6'b111111) begin
                    fail($sformatf("first cycle of req_ready after a core reset with waiting requests: req_ready %b req_valid %b",
                                   dtlb_tb.req_ready, dtlb_tb.req_valid));
                end
            end
            if (dtlb_tb.resp_valid != 0) begin
                answers += $countones(dtlb_tb.resp_valid);
                if (answer_edge < 0) begin
                    answer_edge = k;
                end
            end
        end
        drain();
        if (ready_edge < 0 || ready_edge > 6) begin
            fail($sformatf("req_ready rises %0d edges after core_rst_n with waiting requests (six at most, section 2.1)", ready_edge));
        end
        if (answers != PORTS || answer_edge != ready_edge + 6
            || dtlb_tb.u_scoreboard.responses - answered != PORTS) begin
            fail($sformatf("%0d answers from edge %0d after a core reset with waiting requests, six expected on edge %0d",
                           answers, answer_edge, ready_edge + 6));
        end
        for (int p = 0; p < PORTS; p++) begin
            if (dtlb_tb.u_scoreboard.last_latency[p] != 6) begin
                fail($sformatf("port %0d answered %0d cycles after acceptance following a core reset with waiting requests",
                               p, dtlb_tb.u_scoreboard.last_latency[p]));
            end
        end
    endtask

    task automatic run_reset();
        page_key_t pool[$];
        logic [31:0] value;
        int pulses[$];
        for (int n = 0; n < 16; n++) begin
            pool.push_back(make_key(small_page(n % 4, n)));
        end
        touch(pool);

        // an error in the parity log before the core reset
        begin
            entry_image_t image;
            int index;
            index = model().index_of(1, pool[1]);
            read_entry(1, index, 1'b1, image);
            expect_hit(pool[1], 1'b0);
            read_parity_log(value);
            if (value[31] != 1'b1 || value[6:5] != 2'd1) begin
                fail($sformatf("PARITY_LOG %08h after an error in bank 1", value));
            end
            wait_walks(100);
        end

        // core reset alone, with AHB-Lite accesses during it: reads of WO
        // registers and illegal accesses need no core domain, a command ends
        // with ERROR
        push_random(pool, 200);
        cycles(40);
        fork
            core_reset(160);
            begin
                ahb_result_t result;
                cycles(8);
                dtlb_tb.u_ahb.read_expect(REG_ENTRY_CMD, 32'h0);
                dtlb_tb.u_ahb.read_expect(REG_PARITY_CLEAR, 32'h0);
                dtlb_tb.u_ahb.access(8'h44, 1'b0, 32'h0, 1, result);
                dtlb_tb.u_ahb.access(REG_STATUS, 1'b1, 32'h1, 1, result);
                invalidate(INV_ALL, pool[0], 1);
                dtlb_tb.u_ahb.read_expect(REG_STATUS, 32'h0);
            end
        join
        drain();
        look_up_each(pool);
        touch(pool);
        dtlb_tb.u_ahb.read_expect(REG_STATUS, 32'h1);
        read_parity_log(value);
        if (value != 0) begin
            fail($sformatf("PARITY_LOG reads %08h after a core reset", value));
        end

        // a request waits on port 3 through a core reset and is taken on the
        // first cycle req_ready is high
        fork
            core_reset(12);
            begin
                cycles(6);
                request(3, pool[5]);
            end
        join
        begin
            int waited;
            waited = 0;
            while (!dtlb_tb.req_ready[3] && waited < 20) begin
                @(posedge core_clk);
                waited++;
            end
            @(posedge core_clk);
            @(negedge core_clk);
            if (dtlb_tb.u_lsu.depth(3) != 0) begin
                fail("request presented on the first cycle of req_ready not accepted");
            end
        end
        drain();

        // six requests, at most two pages per bank, wait through a long and
        // a minimum core reset and are all answered six cycles after req_ready
        // rises
        pulses = '{12, 4};
        foreach (pulses[k]) begin
            fork
                core_reset(pulses[k]);
                begin
                    cycles(7);
                    for (int p = 0; p < PORTS; p++) begin
                        request(p, pool[p]);
                    end
                end
            join
            drain();
            for (int p = 0; p < PORTS; p++) begin
                if (dtlb_tb.u_scoreboard.last_latency[p] != 6) begin
                    fail($sformatf("port %0d answered %0d cycles after acceptance following a %0d-cycle core reset",
                                   p, dtlb_tb.u_scoreboard.last_latency[p], pulses[k]));
                end
            end
        end

        waiting_reset(pool);

        // fabric reset alone during core traffic and an AHB-Lite read, then a
        // transfer in the first cycle after the reset
        touch(pool);
        push_random(pool, 300);
        begin
            ahb_result_t result;
            dtlb_tb.u_ahb.access(REG_INFO, 1'b0, 32'h0, 0, result);
        end
        fork
            begin
                ahb_result_t result;
                dtlb_tb.u_ahb.access(REG_INV_VPN_LO, 1'b1, 32'h5555_aaaa, 0, result);
                if (!result.aborted) begin
                    fail("transfer not cut short by the fabric reset");
                end
            end
            begin
                wait (dtlb_tb.u_ahb.data_phase && dtlb_tb.u_ahb.current_address == REG_INV_VPN_LO);
                #(0.9ns);
                fabric_rst_n = 1'b0;
            end
        join
        fabric_cycles(6);
        begin
            ahb_result_t result;
            @(negedge fabric_clk);
            fabric_rst_n = 1'b1;
            dtlb_tb.u_ahb.access(REG_INFO, 1'b0, 32'h0, 0, result, 3'd2, 1'b1);
            if (result.data != 32'h420 || result.waits < 2) begin
                fail($sformatf("first transfer after fabric reset reads %08h after %0d wait states",
                               result.data, result.waits));
            end
        end
        drain();
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_TAG_LO, 32'h0);
        dtlb_tb.u_ahb.read_expect(REG_ENTRY_PPN_HI, 32'h0);
        dtlb_tb.u_ahb.read_expect(REG_STATUS, 32'h1);
        invalidate(INV_BY_VA, pool[2]);
        look_up_each(pool);
        touch(pool);
    endtask

    // ------------------------------------------------------------------------
    // parity: injected tag errors, logging and the overwriting refill
    // ------------------------------------------------------------------------

    task automatic run_parity();
        bank_pages_t pages;
        page_key_t first;
        page_key_t second;
        entry_image_t image;
        logic [31:0] value;
        int index_first;
        int index_second;
        first = make_key(small_page(1, 10));
        second = make_key(small_page(2, 11));
        touch('{first, second});
        read_parity_log(value);
        if (value != 0) begin
            fail($sformatf("PARITY_LOG reads %08h after reset with no error", value));
        end
        clear_parity_log();
        read_parity_log(value);
        if (value != 0) begin
            fail($sformatf("PARITY_LOG reads %08h after PARITY_CLEAR", value));
        end

        // one error, logged, then overwritten by the refill
        index_first = model().index_of(1, first);
        index_second = model().index_of(2, second);
        read_entry(1, index_first, 1'b1, image);
        read_entry(1, index_first, 1'b0, image);
        dtlb_tb.u_l2.hold(first);
        expect_hit(first, 1'b0);
        read_parity_log(value);
        if (value[23:16] != 1 || !value[31] || value[6:5] != 1 || value[4:0] != index_first[4:0]) begin
            fail($sformatf("PARITY_LOG %08h after one error in bank 1 index %0d", value, index_first));
        end
        dtlb_tb.u_l2.release_all();
        wait_walks(200);
        expect_hit(first);
        read_entry(1, index_first, 1'b0, image);

        // errors in two banks in one cycle keep the lower bank
        clear_parity_log();
        read_entry(1, index_first, 1'b1, image);
        read_entry(2, index_second, 1'b1, image);
        dtlb_tb.u_l2.hold(first);
        dtlb_tb.u_l2.hold(second);
        request(0, second);
        request(1, first);
        drain();
        read_parity_log(value);
        if (value[23:16] != 1 || value[6:5] != 1) begin
            fail($sformatf("PARITY_LOG %08h after errors in banks 1 and 2 in one cycle", value));
        end

        // the count stops at 255
        for (int k = 0; k < 280; k++) begin
            request(0, first);
        end
        drain();
        read_parity_log(value);
        if (value[23:16] != 8'd255) begin
            fail($sformatf("PARITY_LOG count %0d after 280 error cycles (255 expected)", value[23:16]));
        end
        dtlb_tb.u_l2.release_all();
        wait_walks(200);
        expect_hit(first);
        expect_hit(second);
        clear_parity_log();
        read_parity_log(value);
        if (value != 0) begin
            fail($sformatf("PARITY_LOG reads %08h after PARITY_CLEAR", value));
        end

        // every entry of every bank on both compare ports, then an error in each
        sweep_pages(pages, 0);
        fill_banks(pages);
        look_up_both_slots(pages);
        inject_every_entry(pages);
        look_up_both_slots(pages);
    endtask

    // ------------------------------------------------------------------------
    // random: a mix of all of the above
    // ------------------------------------------------------------------------

    task automatic run_random();
        page_key_t pool[$];
        build_pool(pool, 6 + random_below(4), 1'b1);
        resets_possible = 1'b1;
        dtlb_tb.u_lsu.shuffle_when_stalled = 1'b1;
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_RANDOM;
        dtlb_tb.u_l2.delay_min = 1 + random_below(4);
        dtlb_tb.u_l2.delay_max = 10 + random_below(20);
        for (int burst = 0; burst < 6; burst++) begin
            push_random(pool, 150 + random_below(200), random_below(63) + 1);
            fork
                maintenance_loop(pool, 60 + random_below(100), 1'b1);
                begin
                    if (burst == 2) begin
                        cycles(50 + random_below(100));
                        core_reset(6 + random_below(20));
                    end
                    if (burst == 4) begin
                        cycles(20 + random_below(60));
                        #(0.77ns);
                        fabric_rst_n = 1'b0;
                        fabric_cycles(5);
                        @(negedge fabric_clk);
                        fabric_rst_n = 1'b1;
                    end
                end
            join
            drain();
            if (random_below(3) == 0) begin
                entry_image_t image;
                int bank;
                bank = random_below(BANKS);
                read_entry(bank, random_below(4), 1'b1, image);
            end
            if (random_below(2) == 0) begin
                logic [31:0] value;
                read_parity_log(value);
            end
        end
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        wait_walks(400);
        touch(pool);
    endtask

    function automatic void seed_all(int unsigned value);
        seed = value;
        dtlb_tb.u_lsu.seed = value * 7 + 1;
        dtlb_tb.u_l2.seed = value * 13 + 5;
    endfunction

    // Seeds from +seed to +last_seed, one after the other, each after a
    // reset of both domains
    task automatic run_random_seeds();
        int unsigned first;
        first = seed;
        for (int unsigned s = first; s <= last_seed; s++) begin
            if (s != first) begin
                drain();
                wait_walks(400);
                drain();
                seed_all(s);
                resets_possible = 1'b0;
                reset_both();
            end
            $display("random seed %0d from cycle %0d", s, current_cycle);
            run_random();
        end
    endtask

    // ------------------------------------------------------------------------
    // bridge: fabric and core resets inside an entry read
    // ------------------------------------------------------------------------

    // The shortest fabric reset allowed, four cycles low
    task automatic fabric_pulse();
        @(posedge fabric_clk);
        #(dtlb_tb.fabric_period_ns / 4.0 * 1ns);
        fabric_rst_n = 1'b0;
        fabric_cycles(4);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
    endtask

    // Entry read A of one entry is cut by a fabric reset some core cycles
    // after its address phase, and entry read B of bank 0 index 0 starts in
    // the first cycle after that reset. B must return its own entry, also
    // when the core half still answers A. A fabric reset ahead of A sets the
    // command tag to 0, so that A carries the tag of B (1) when same_tag is
    // set and the other tag when it is not.
    task automatic bridge_case(int bank, int index, int delay, real offset_ns, bit same_tag);
        entry_image_t image;
        fabric_pulse();
        fabric_cycles(3);
        if (!same_tag) begin
            read_entry(0, 0, 1'b0, image);
        end
        dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, {22'd0, 2'(bank), 3'd0, 5'(index)});
        fork
            begin
                operation_t  op;
                ahb_result_t result;
                op = model().begin_entry_read(bank, index, 1'b0, current_cycle);
                dtlb_tb.u_ahb.access(REG_ENTRY_CMD, 1'b1, 32'd0, 2, result);
                if (result.aborted) begin
                    abandoned.push_back(op);
                end else begin
                    close_abandoned(current_cycle);
                    model().end_operation(op, current_cycle);
                end
            end
            begin
                wait (dtlb_tb.u_ahb.data_phase && dtlb_tb.u_ahb.current_address == REG_ENTRY_CMD);
                cycles(delay);
                #(offset_ns * 1ns);
                fabric_rst_n = 1'b0;
                fabric_cycles(4);
                @(negedge fabric_clk);
                fabric_rst_n = 1'b1;
                read_entry(0, 0, 1'b0, image, 1'b1, 1'b0, '0, 1'b0, 1'b1);
            end
        join
    endtask

    // Resets at three or two points of each core cycle, 0 to 6 cycles after
    // A's address phase, where the core half holds A in flight
    task automatic bridge_sweep(bit same_tag, int points);
        for (int delay = 0; delay <= 6; delay++) begin
            for (int k = 0; k < points; k++) begin
                bridge_case(2, 1, delay, 0.1 + dtlb_tb.core_period_ns * k / points, same_tag);
            end
        end
    endtask

    // Fabric reset of length cycles, from offset_ns after the present time
    task automatic fabric_cut(real offset_ns, int length);
        #(offset_ns * 1ns);
        fabric_rst_n = 1'b0;
        fabric_cycles(length);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
    endtask

    // Reset length in fast fabric cycles, over one core_clk cycle, so that
    // the core half sees the request low
    localparam int DOUBLE_CUT_LENGTH = 12;

    // Entry read A of bank 2 index 1 is cut while the core half holds it,
    // entry read X starts at once and is cut in turn, and entry read C
    // starts after the second reset, all before A is performed. C carries
    // A's command tag again, so only the core half can tell them apart: it
    // saw the request fall and must drop A's answer. C must return its own
    // entry (bank 0 index 0, since the reset cleared ENTRY_SEL).
    task automatic bridge_double_case(int delay, real offset_ns);
        entry_image_t image;
        dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, {22'd0, 2'd2, 3'd0, 5'd1});
        fork
            begin
                operation_t  op;
                ahb_result_t result;
                op = model().begin_entry_read(2, 1, 1'b0, current_cycle);
                dtlb_tb.u_ahb.access(REG_ENTRY_CMD, 1'b1, 32'd0, 2, result);
                abandoned.push_back(op);
            end
            begin
                wait (dtlb_tb.u_ahb.data_phase && dtlb_tb.u_ahb.current_address == REG_ENTRY_CMD);
                cycles(delay);
                fabric_cut(offset_ns, DOUBLE_CUT_LENGTH);
                fork
                    begin
                        operation_t  op;
                        ahb_result_t result;
                        op = model().begin_entry_read(0, 0, 1'b0, current_cycle);
                        dtlb_tb.u_ahb.access(REG_ENTRY_CMD, 1'b1, 32'd0, 2, result, 3'd2, 1'b1);
                        abandoned.push_back(op);
                    end
                    begin
                        fabric_cycles(6);
                        fabric_cut(0.02, DOUBLE_CUT_LENGTH);
                    end
                join
                read_entry(0, 0, 1'b0, image, 1'b1, 1'b0, '0, 1'b0, 1'b1);
            end
        join
    endtask

    // First reset 1 to 5 core cycles into A's data phase, at two points of
    // each cycle
    task automatic bridge_double_sweep();
        int failed;
        failed = failures;
        for (int delay = 1; delay <= 5 && failures == failed; delay++) begin
            for (int k = 0; k < 2 && failures == failed; k++) begin
                bridge_double_case(delay, 0.1 + dtlb_tb.core_period_ns * k / 2);
            end
        end
    endtask

    // With the same tag, the core half must drop A because it saw the request
    // fall and rise. With the other tag at a fabric clock over seven times
    // faster than core_clk, the core half misses the fall and answers A, and
    // the fabric half must drop that answer and raise the request again, also
    // when a core reset follows the answer.
    task automatic run_bridge();
        page_key_t pages[$];
        real       fast_period_ns;
        for (int b = 0; b < BANKS; b++) begin
            pages.push_back(make_key(small_page(b, 1)));
            pages.push_back(make_key(small_page(b, 2)));
        end
        touch(pages);
        bridge_sweep(1'b1, 3);

        fast_period_ns = 0.13;
        void'($value$plusargs("fast_fabric_period_ns=%f", fast_period_ns));
        @(posedge fabric_clk);
        dtlb_tb.fabric_period_ns = fast_period_ns;
        bridge_sweep(1'b0, 2);
        bridge_double_sweep();
        bridge_reset_sweep(pages);
    endtask

    // A and B meet as in bridge_case with the other tag, so the core half
    // answers A while the fabric half waits for B. The fabric clock then
    // returns to 4 ns, and a core reset of one cycle clears that answer soon
    // after it rises. The answer can still be in the fabric half's
    // synchronizer when the core half takes B after the reset, and must not
    // end B. B then ends with ERROR or returns its own entry.
    task automatic bridge_reset_case(page_key_t pages[$], int delay, int reset_delay);
        entry_image_t image;
        real          fast_period_ns;
        fast_period_ns = dtlb_tb.fabric_period_ns;
        fabric_pulse();
        fabric_cycles(3);
        read_entry(0, 0, 1'b0, image);
        dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, {22'd0, 2'd2, 3'd0, 5'd1});
        resets_possible = 1'b1;
        fork
            begin
                operation_t  op;
                ahb_result_t result;
                op = model().begin_entry_read(2, 1, 1'b0, current_cycle);
                dtlb_tb.u_ahb.access(REG_ENTRY_CMD, 1'b1, 32'd0, 2, result);
                if (result.aborted) begin
                    abandoned.push_back(op);
                end else begin
                    close_abandoned(current_cycle);
                    model().end_operation(op, current_cycle);
                end
            end
            begin
                wait (dtlb_tb.u_ahb.data_phase && dtlb_tb.u_ahb.current_address == REG_ENTRY_CMD);
                cycles(delay);
                #(0.1ns);
                fabric_rst_n = 1'b0;
                fabric_cycles(4);
                @(negedge fabric_clk);
                fabric_rst_n = 1'b1;
                fork
                    read_entry(0, 0, 1'b0, image, 1'b1, 1'b0, '0, 1'b0, 1'b1);
                    begin
                        fabric_cycles(8);
                        dtlb_tb.fabric_period_ns = 4.0;
                    end
                join
            end
            begin
                wait (dtlb_tb.u_ahb.data_phase && dtlb_tb.u_ahb.current_address == REG_ENTRY_CMD);
                cycles(delay + reset_delay);
                core_reset(1);
            end
        join
        @(posedge fabric_clk);
        dtlb_tb.fabric_period_ns = fast_period_ns;
        resets_possible = 1'b0;
        touch(pages);
    endtask

    // Fabric resets 4 to 6 cycles into A's data phase, where the core half
    // has taken A, and core resets 1 to 7 cycles after each
    task automatic bridge_reset_sweep(page_key_t pages[$]);
        for (int delay = 4; delay <= 6; delay++) begin
            for (int reset_delay = 1; reset_delay <= 7; reset_delay++) begin
                bridge_reset_case(pages, delay, reset_delay);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Port helpers of the directed runs below
    // ------------------------------------------------------------------------

    function automatic int walks_of(page_key_t key, int start);
        int count;
        count = 0;
        for (int w = start; w < dtlb_tb.u_scoreboard.walk_log.size(); w++) begin
            count += int'(dtlb_tb.u_scoreboard.walk_log[w] == key);
        end
        return count;
    endfunction

    // Waits for the transfer of one page's refill at the refill port
    task automatic wait_refill(page_key_t key, output longint accepted);
        accepted = -1;
        for (int waited = 0; waited < 400; waited++) begin
            @(posedge core_clk);
            if (dtlb_tb.refill_valid && dtlb_tb.refill_ready
                && {dtlb_tb.refill_vmid, dtlb_tb.refill_asid, dtlb_tb.refill_vpn} == key) begin
                accepted = current_cycle;
                return;
            end
        end
        fail($sformatf("refill of %s never transferred", key_text(key)));
    endtask

    // The fabric_clk edge that ends the address phase of a transfer to address
    task automatic address_phase_edge(logic [7:0] address);
        wait (dtlb_tb.ahb_hsel && dtlb_tb.ahb_htrans[1] && dtlb_tb.ahb_haddr == address);
        @(posedge fabric_clk);
    endtask

    // Each port asks for its own page in every cycle until stop is set
    task automatic keep_requesting(page_key_t pages [PORTS], ref bit stop);
        while (!stop) begin
            for (int p = 0; p < PORTS; p++) begin
                if (dtlb_tb.u_lsu.depth(p) < 2) begin
                    request(p, pages[p]);
                end
            end
            @(posedge core_clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // refill_cover: misses of a page whose accepted refill waits its turn
    // ------------------------------------------------------------------------

    // Lookups of the covered page, one a cycle from the covering refill on
    localparam int COVER_LOOKUPS = 30;

    // The 2 MB refill of walked answers a sent miss and is accepted in the
    // cycle after the 4 KB refill of blocker, behind which it waits. Port 2
    // looks up covered, another 4 KB page of the 2 MB page, from the 2 MB
    // refill's acceptance on. Every miss of covered must be dropped.
    task automatic cover_behind_refill(page_key_t blocker, page_key_t walked, page_key_t covered);
        longint first;
        longint second;
        int     start;
        dtlb_tb.u_l2.add_region(walked, SIZE_2M, 1'b0);
        dtlb_tb.u_l2.hold(blocker);
        dtlb_tb.u_l2.hold(walked);
        request(0, blocker);
        request(1, walked);
        drain();
        wait_pending_walks(2);

        start = dtlb_tb.u_scoreboard.walk_log.size();
        dtlb_tb.u_l2.release_page(blocker);
        wait_refill(blocker, first);
        dtlb_tb.u_l2.release_page(walked);
        repeat (COVER_LOOKUPS) request(2, covered);
        wait_refill(walked, second);
        if (second != first + 1) begin
            note($sformatf("2 MB refill accepted %0d cycles after the 4 KB refill, one intended", second - first));
        end
        drain();
        wait_walks(200);
        if (walks_of(covered, start) != 0) begin
            fail($sformatf("%s walked although the 2 MB refill of %s, accepted in cycle %0d behind a 4 KB refill, covers it (section 8)",
                           key_text(covered), key_text(walked), second));
        end
        expect_hit(covered);
    endtask

    // As above with an entry read in place of the 4 KB refill. The 2 MB
    // refill is released delay cycles into the ENTRY_CMD data phase, so
    // that some delays find the entry read in progress in the core domain.
    task automatic cover_behind_entry_read(int delay, page_key_t walked, page_key_t covered);
        entry_image_t image;
        longint       accepted;
        int           start;
        dtlb_tb.u_l2.add_region(walked, SIZE_2M, 1'b0);
        dtlb_tb.u_l2.hold(walked);
        request(1, walked);
        drain();
        wait_pending_walks(1);
        dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, {22'd0, 2'd3, 3'd0, 5'd0});

        start = dtlb_tb.u_scoreboard.walk_log.size();
        fork
            read_entry(3, 0, 1'b0, image, 1'b1, 1'b0, '0, 1'b0);
            begin
                wait (dtlb_tb.u_ahb.data_phase && dtlb_tb.u_ahb.current_address == REG_ENTRY_CMD);
                cycles(delay);
                dtlb_tb.u_l2.release_page(walked);
                wait_refill(walked, accepted);
                repeat (COVER_LOOKUPS) request(2, covered);
            end
        join
        drain();
        wait_walks(200);
        if (walks_of(covered, start) != 0) begin
            fail($sformatf("%s walked although the 2 MB refill of %s, accepted in cycle %0d, %0d cycles into an entry read, covers it (section 8)",
                           key_text(covered), key_text(walked), accepted, delay));
        end
        expect_hit(covered);
    endtask

    // As cover_behind_refill, with the 4 KB refill released delay cycles
    // into the data phase of an invalidation of a page that nobody holds.
    // Where the invalidation is performed between the two refills, the 2 MB
    // refill is stale and dropped, and the one walk of covered must come
    // after that. A walk sent while the 2 MB refill waited is stale as well,
    // so covered would be walked twice.
    task automatic cover_behind_invalidation(int delay, page_key_t blocker, page_key_t walked, page_key_t covered);
        page_key_t   nobody;
        longint      first;
        longint      second;
        int          start;
        nobody = make_key(36'h2a5a5a5a4, 16'h0001, 8'h01);
        dtlb_tb.u_l2.add_region(walked, SIZE_2M, 1'b0);
        dtlb_tb.u_l2.hold(blocker);
        dtlb_tb.u_l2.hold(walked);
        request(0, blocker);
        request(1, walked);
        drain();
        wait_pending_walks(2);
        dtlb_tb.u_ahb.write_register(REG_INV_VPN_LO, nobody.vpn[31:0]);
        dtlb_tb.u_ahb.write_register(REG_INV_VPN_HI, {28'd0, nobody.vpn[35:32]});
        dtlb_tb.u_ahb.write_register(REG_INV_ID, {8'd0, nobody.vmid, nobody.asid});

        start = dtlb_tb.u_scoreboard.walk_log.size();
        fork
            begin
                operation_t  op;
                ahb_result_t result;
                op = model().begin_invalidate(INV_BY_VA, nobody, current_cycle);
                dtlb_tb.u_ahb.access(REG_INV_CMD, 1'b1, {30'd0, INV_BY_VA}, 0, result);
                model().end_operation(op, current_cycle);
            end
            begin
                wait (dtlb_tb.u_ahb.data_phase && dtlb_tb.u_ahb.current_address == REG_INV_CMD);
                cycles(delay);
                dtlb_tb.u_l2.release_page(blocker);
                wait_refill(blocker, first);
                dtlb_tb.u_l2.release_page(walked);
                repeat (COVER_LOOKUPS) request(2, covered);
                wait_refill(walked, second);
            end
        join
        drain();
        wait_walks(200);
        touch('{covered});
        if (walks_of(covered, start) > 1) begin
            fail($sformatf("%s walked %0d times: a walk sent while the covering 2 MB refill of %s (accepted in cycle %0d) waited was made stale by the invalidation",
                           key_text(covered), walks_of(covered, start), key_text(walked), second));
        end
    endtask

    // Pages of the first sub-case, or of a 2 MB page offset pages further on
    function automatic page_key_t cover_page(logic [35:0] vpn, int offset);
        return make_key(vpn + {offset, 9'd0}, 16'h0001, 8'h01);
    endfunction

    task automatic run_refill_cover();
        int failed;
        resets_possible = 1'b0;
        dtlb_tb.u_l2.delay_min = 4;
        dtlb_tb.u_l2.delay_max = 4;
        cover_behind_refill(make_key(36'h1234c0004, 16'h0001, 8'h01), cover_page(36'h2a0001011, 0),
                            cover_page(36'h2a00011a2, 0));

        failed = failures;
        for (int delay = 0; delay <= 12 && failures == failed; delay++) begin
            cover_behind_entry_read(delay, cover_page(36'h2a0001011, 1 + delay), cover_page(36'h2a00011a2, 1 + delay));
        end

        failed = failures;
        for (int delay = 0; delay <= 10 && failures == failed; delay++) begin
            cover_behind_invalidation(delay, make_key(36'h1234c0004 + 36'(4 * (delay + 1)), 16'h0001, 8'h01),
                                      cover_page(36'h2a0001011, 20 + delay), cover_page(36'h2a00011a2, 20 + delay));
        end
    endtask

    // ------------------------------------------------------------------------
    // repeated_miss: a missed page in bank 3 behind steady misses in banks 0, 1
    // ------------------------------------------------------------------------

    // Core cycles from the first miss of a repeated request to its walk.
    // The interface bounds it at 204 cycles in which the miss queue has a
    // free entry, which the ports do not show, so every cycle is counted.
    localparam int REPEATED_MISS_BOUND = 204;

    // Cycles from the response of a miss that ends a claim to the walk of
    // the next waiting port's page. The claim ends when that miss is checked
    // in the next cycle, the next claim follows within two cycles, the
    // waiting port misses again within seven and its miss is then taken
    // first. The rest allows for the queue and the miss port.
    localparam int CLAIM_TURN_BOUND = 20;

    // Ports 2, 3 and 5 lose their misses together behind the duplicate
    // misses of ports 0 and 4, whose walks are held, and take the claim in
    // that order. Port 2 misses again lead cycles later and enters with its
    // claim. Port 3 misses again two cycles after that, in the second place
    // because port 4 skips that cycle, and enters while the claim passes to
    // it. Its claim must end there, so port 5, which repeats its page after
    // every miss, is next and must be walked within CLAIM_TURN_BOUND.
    task automatic claim_turn_case(int lead);
        page_key_t held_pages [2];
        page_key_t first;
        page_key_t second;
        page_key_t last;
        longint    first_misses[$];
        longint    second_misses[$];
        longint    walked [page_key_t];
        bit        stop;
        longint    second_miss;

        held_pages[0] = make_key({16'h000b, 18'(8 * lead), 2'd0}, 16'h0001, 8'h01);
        held_pages[1] = make_key({16'h000b, 18'(8 * lead + 1), 2'd1}, 16'h0001, 8'h01);
        first = make_key({16'h000b, 18'(8 * lead + 2), 2'd2}, 16'h0001, 8'h01);
        second = make_key({16'h000b, 18'(8 * lead + 3), 2'd2}, 16'h0001, 8'h01);
        last = make_key({16'h000b, 18'(8 * lead + 4), 2'd3}, 16'h0001, 8'h01);
        dtlb_tb.u_l2.hold(held_pages[0]);
        dtlb_tb.u_l2.hold(held_pages[1]);
        request(0, held_pages[0]);
        request(4, held_pages[1]);
        drain();
        wait_pending_walks(2);

        stop = 1'b0;
        fork
            // port monitor
            while (!stop) begin
                @(posedge core_clk);
                if (dtlb_tb.resp_valid[2] && !dtlb_tb.resp_hit[2]) begin
                    first_misses.push_back(current_cycle);
                end
                if (dtlb_tb.resp_valid[3] && !dtlb_tb.resp_hit[3]) begin
                    second_misses.push_back(current_cycle);
                end
                if (dtlb_tb.miss_valid && dtlb_tb.miss_ready) begin
                    walked[{dtlb_tb.miss_vmid, dtlb_tb.miss_asid, dtlb_tb.miss_vpn}] = current_cycle;
                end
                if (dtlb_tb.resp_valid[5] && !dtlb_tb.resp_hit[5] && !walked.exists(last)) begin
                    request(5, last);
                end
            end

            // duplicate misses in banks 0 and 1, and the three waiting ports
            begin
                for (int step = -4; step < 120 && !walked.exists(last); step++) begin
                    request(0, held_pages[0]);
                    if (step != lead + 2) begin
                        request(4, held_pages[1]);
                    end
                    if (step == 0 || step == lead) begin
                        request(2, first);
                    end
                    if (step == 0 || step == lead + 2) begin
                        request(3, second);
                    end
                    if (step == 0) begin
                        request(5, last);
                    end
                    @(posedge core_clk);
                end
                cycles(2);
                stop = 1'b1;
            end
        join
        dtlb_tb.u_lsu.drop_all();
        drain();
        dtlb_tb.u_l2.release_all();
        wait_walks(200);

        if (first_misses.size() != 2 || second_misses.size() != 2 || !walked.exists(first)
            || !walked.exists(second) || second_misses[1] != first_misses[1] + 2) begin
            note($sformatf("claim turn, lead %0d: case not reached (port 2 %0s, port 3 %0s)", lead,
                           pick(walked.exists(first), "walked", "not walked"),
                           pick(walked.exists(second), "walked", "not walked")));
            return;
        end
        second_miss = second_misses[1];
        if (!walked.exists(last)) begin
            fail($sformatf("claim turn, lead %0d: %s on port 5 never walked after port 3's miss in cycle %0d ended its claim (section 3.4)",
                           lead, key_text(last), second_miss));
        end else if (walked[last] - second_miss > CLAIM_TURN_BOUND) begin
            fail($sformatf("claim turn, lead %0d: %s on port 5 walked %0d cycles after port 3's miss in cycle %0d, which ended port 3's claim (bound %0d, section 3.4)",
                           lead, key_text(last), walked[last] - second_miss, second_miss, CLAIM_TURN_BOUND));
        end
        $display("claim turn, lead %0d: port 2 missed in cycle %0d, port 3 in %0d, port 5 walked in %0d",
                 lead, first_misses[1], second_miss, walked[last]);
    endtask

    task automatic run_repeated_miss();
        page_key_t repeated;
        bit        stop;
        longint    first_miss;
        longint    walked;
        longint    since;
        int        start;
        int        failed;
        repeated = make_key(36'h1235ddddf, 16'h0001, 8'h01);
        resets_possible = 1'b0;
        dtlb_tb.u_l2.delay_min = 4;
        dtlb_tb.u_l2.delay_max = 4;
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        failed = failures;
        for (int lead = 3; lead <= 5 && failures == failed; lead++) begin
            claim_turn_case(lead);
        end

        start = dtlb_tb.u_scoreboard.walk_log.size();
        stop = 1'b0;
        first_miss = -1;
        walked = -1;
        fork
            // a new 4 KB page of bank 0 on port 0 and of bank 1 on port 1, every cycle
            begin
                int next;
                next = 0;
                while (!stop) begin
                    if (dtlb_tb.u_lsu.depth(0) < 2 && dtlb_tb.u_lsu.depth(1) < 2) begin
                        request(0, make_key({16'h0009, 18'(next), 2'd0}, 16'h0001, 8'h01));
                        request(1, make_key({16'h0009, 18'(next), 2'd1}, 16'h0001, 8'h01));
                        next++;
                    end
                    @(posedge core_clk);
                end
            end

            // port 5 asks again after every miss
            begin
                cycles(20);
                since = current_cycle;
                request(5, repeated);
                forever begin
                    bit hit;
                    @(posedge core_clk);
                    if (walked < 0 && walks_of(repeated, start) > 0) begin
                        walked = current_cycle;
                    end
                    if (dtlb_tb.u_scoreboard.has_result(repeated, since, hit)) begin
                        if (hit) begin
                            break;
                        end
                        if (first_miss < 0) begin
                            first_miss = current_cycle;
                        end
                        since = current_cycle + 1;
                        request(5, repeated);
                    end
                    if (first_miss >= 0 && walked < 0 && current_cycle - first_miss > REPEATED_MISS_BOUND) begin
                        fail($sformatf("%s on port 5 not walked %0d cycles after its first miss, with one new miss in each of banks 0 and 1 in every cycle (bound %0d)",
                                       key_text(repeated), current_cycle - first_miss, REPEATED_MISS_BOUND));
                        break;
                    end
                    if (first_miss >= 0 && current_cycle - first_miss > 400) begin
                        fail($sformatf("%s on port 5, walked in cycle %0d, still misses 400 cycles after its first miss",
                                       key_text(repeated), walked));
                        break;
                    end
                end
                stop = 1'b1;
            end
        join
        drain();
        wait_walks(400);
    endtask

    // ------------------------------------------------------------------------
    // admission: claim order, kept entries and covered queue entries
    // ------------------------------------------------------------------------

    // Core cycles from the transfer of the refill that frees an entry to the
    // walk of the claiming port's page. The refill is written within 24
    // cycles (section 4.1), and the claiming port misses in every cycle, so
    // its miss enters at once. An entry kept 32 cycles for the wrong port
    // would take longer.
    localparam int ADMISSION_BOUND = 32;

    // Cycles for every claim left to a port that no longer asks to end,
    // once the queue has free entries: 32 kept cycles and a handover for
    // each of six ports
    localparam int CLAIM_FLUSH = 6 * 34 + 20;

    // Ports that take the claim one after the other, each as the only
    // waiting port. Between them every distance from 1 to 6 ports occurs
    // towards an even and towards an odd port number.
    localparam int HANDOVERS [12] = '{0, 0, 1, 0, 2, 0, 3, 0, 5, 1, 1, 5};

    page_key_t admission_held[$];
    page_key_t asking_page [PORTS];
    bit        asking [PORTS];
    bit        asking_stop;
    int        admission_next;

    function automatic page_key_t admission_page(int bank);
        admission_next++;
        return make_key({16'h000c, 18'(admission_next), 2'(bank)}, 16'h0001, 8'h01);
    endfunction

    task automatic keep_asking();
        while (!asking_stop) begin
            for (int p = 0; p < PORTS; p++) begin
                if (asking[p] && dtlb_tb.u_lsu.depth(p) < 2) begin
                    request(p, asking_page[p]);
                end
            end
            @(posedge core_clk);
        end
    endtask

    // Ports 0 and 1 use bank 0, ports 2 and 3 bank 1, ports 4 and 5 bank 2,
    // so six asking ports take both slots of three banks in one cycle.
    function automatic page_key_t start_asking(int p);
        page_key_t page;
        page = admission_page(p / 2);
        dtlb_tb.u_l2.hold(page);
        asking_page[p] = page;
        asking[p] = 1'b1;
        return page;
    endfunction

    task automatic stop_asking();
        for (int p = 0; p < PORTS; p++) begin
            asking[p] = 1'b0;
        end
        drain();
    endtask

    // Eight held walks of bank 3 pages take every queue entry
    task automatic fill_queue();
        for (int e = 0; e < 8; e++) begin
            page_key_t page;
            page = admission_page(3);
            dtlb_tb.u_l2.hold(page);
            admission_held.push_back(page);
            request(0, page);
            drain();
        end
        wait_pending_walks(8);
    endtask

    // Every held walk is answered. A port that lost a miss after its page
    // was queued may still wait, and its claim ends only after 32 cycles
    // with a free entry, so the queue is left idle for that long.
    task automatic flush_queue();
        stop_asking();
        dtlb_tb.u_l2.release_all();
        admission_held.delete();
        wait_walks(400);
        cycles(CLAIM_FLUSH);
    endtask

    // The refill of the oldest held walk frees one entry
    task automatic free_one_entry(output longint accepted);
        page_key_t page;
        page = admission_held.pop_front();
        dtlb_tb.u_l2.release_page(page);
        wait_refill(page, accepted);
    endtask

    // The next walk after walk log position start must be page, no later
    // than cycle limit
    task automatic expect_walk(page_key_t page, int start, longint limit, string context_text);
        while (current_cycle < limit && dtlb_tb.u_scoreboard.walk_log.size() <= start) begin
            @(posedge core_clk);
        end
        if (dtlb_tb.u_scoreboard.walk_log.size() <= start) begin
            fail($sformatf("%s: no walk by cycle %0d, %s expected (section 3.4)",
                           context_text, limit, key_text(page)));
        end else if (dtlb_tb.u_scoreboard.walk_log[start] != page) begin
            fail($sformatf("%s: %s walked first, %s expected (section 3.4)", context_text,
                           key_text(dtlb_tb.u_scoreboard.walk_log[start]), key_text(page)));
        end else begin
            admission_held.push_back(page);
        end
    endtask

    // Port p misses alone while the queue is full, so it waits and receives
    // the claim from whichever port held it last. The next free entry must
    // take its page.
    task automatic lone_claim(int p, string context_text);
        page_key_t page;
        longint    accepted;
        int        start;
        page = start_asking(p);
        cycles(12);
        start = dtlb_tb.u_scoreboard.walk_log.size();
        free_one_entry(accepted);
        expect_walk(page, start, accepted + ADMISSION_BOUND, context_text);
        stop_asking();
    endtask

    // The ports listed ask for new pages from one cycle on and all wait.
    // Freed one at a time, the entries must go to them in port order from
    // the port after last, which held the claim before.
    task automatic claim_rotation(int last, int ports[$]);
        page_key_t pages [PORTS];
        int        order[$];
        int        failed;
        foreach (ports[i]) begin
            pages[ports[i]] = start_asking(ports[i]);
        end
        for (int step = 1; step <= PORTS; step++) begin
            int p;
            p = (last + step) % PORTS;
            foreach (ports[i]) begin
                if (ports[i] == p) begin
                    order.push_back(p);
                end
            end
        end
        cycles(12);
        failed = failures;
        foreach (order[i]) begin
            longint accepted;
            int     start;
            if (failures != failed) begin
                break;
            end
            start = dtlb_tb.u_scoreboard.walk_log.size();
            free_one_entry(accepted);
            expect_walk(pages[order[i]], start, accepted + ADMISSION_BOUND,
                        $sformatf("claim rotation after port %0d, entry %0d of %0d for port %0d",
                                  last, i + 1, order.size(), order[i]));
        end
        flush_queue();
    endtask

    // Port x takes the claim alone and goes silent, then port y misses in
    // every cycle. The next freed entry is kept for x, whose misses return
    // silent cycles after the transfer of the refill that frees it. The
    // entry is free from cycle 2 to 24 after that transfer at the latest,
    // so x's miss at 30 comes within its 32 kept cycles and must enter
    // first, and at 86 the claim has ended and y's page must be first.
    task automatic kept_entry(int x, int y, int silent, bit x_first);
        page_key_t x_page;
        page_key_t y_page;
        longint    accepted;
        int        start;
        string     context_text;
        context_text = $sformatf("entry kept for port %0d against port %0d, misses back %0d cycles after the freeing refill",
                                 x, y, silent);
        x_page = start_asking(x);
        cycles(8);
        stop_asking();
        y_page = start_asking(y);
        cycles(12);
        start = dtlb_tb.u_scoreboard.walk_log.size();
        free_one_entry(accepted);
        if (x_first) begin
            cycles(int'(accepted + silent - current_cycle));
            asking[x] = 1'b1;
            expect_walk(x_page, start, accepted + silent + ADMISSION_BOUND, context_text);
        end else begin
            expect_walk(y_page, start, accepted + silent, context_text);
            cycles(int'(accepted + silent - current_cycle));
            asking[x] = 1'b1;
        end
        cycles(12);
        start = dtlb_tb.u_scoreboard.walk_log.size();
        free_one_entry(accepted);
        expect_walk(x_first ? y_page : x_page, start, accepted + ADMISSION_BOUND,
                    {context_text, ", second entry"});
        stop_asking();
    endtask

    // The refills of first and second are accepted in the two cycles
    // before the large refill of walked, which is therefore listed behind
    // both. covered, another 4 KB page inside it, was queued behind four
    // misses that a low miss_ready holds, so it is still unsent. The large
    // refill must skip it from two cycles after its acceptance and remove
    // it when written, so covered is never walked.
    task automatic cover_third_refill(int round, logic [1:0] size);
        page_key_t first;
        page_key_t second;
        page_key_t walked;
        page_key_t covered;
        page_key_t ahead [4];
        longint    accepted [3];
        int        start;
        string     context_text;
        logic [35:0] base;
        base = (size == SIZE_1G) ? huge_page(8 + round, 0) : large_page(64 + round, 0);
        first = admission_page(0);
        second = admission_page(1);
        walked = make_key(base + 36'h0a1, 16'h0001, 8'h01);
        covered = make_key(base + 36'h13e, 16'h0001, 8'h01);
        context_text = $sformatf("%s refill of %s listed behind two refills", pick(size == SIZE_1G, "1 GB", "2 MB"),
                                 key_text(walked));
        dtlb_tb.u_l2.add_region(walked, size, 1'b0);
        dtlb_tb.u_l2.hold(first);
        dtlb_tb.u_l2.hold(second);
        dtlb_tb.u_l2.hold(walked);
        request(0, first);
        drain();
        request(1, second);
        drain();
        request(2, walked);
        drain();
        wait_pending_walks(3);

        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_HELD;
        cycles(2);
        for (int i = 0; i < 4; i++) begin
            ahead[i] = admission_page(3);
            request(3, ahead[i]);
            drain();
        end
        request(4, covered);
        drain();

        start = dtlb_tb.u_scoreboard.walk_log.size();
        dtlb_tb.u_l2.release_page(first);
        wait_refill(first, accepted[0]);
        dtlb_tb.u_l2.release_page(second);
        wait_refill(second, accepted[1]);
        dtlb_tb.u_l2.release_page(walked);
        wait_refill(walked, accepted[2]);
        if (accepted[2] - accepted[0] > 2) begin
            note($sformatf("%s: accepted %0d cycles after the first, two intended", context_text,
                           accepted[2] - accepted[0]));
        end
        cycles(30);
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        wait_walks(200);
        if (walks_of(covered, start) != 0) begin
            fail($sformatf("%s: %s walked, although the refill accepted in cycle %0d covers it while unsent (section 3.4)",
                           context_text, key_text(covered), accepted[2]));
        end
        expect_hit(covered);
    endtask

    task automatic run_admission();
        int failed;
        int last;
        resets_possible = 1'b0;
        dtlb_tb.u_l2.delay_min = 4;
        dtlb_tb.u_l2.delay_max = 4;
        dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
        admission_next = 0;
        asking_stop = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
            asking[p] = 1'b0;
        end
        fork
            keep_asking();
        join_none

        // handovers with one waiting port
        fill_queue();
        failed = failures;
        last = -1;
        foreach (HANDOVERS[i]) begin
            if (failures != failed) begin
                break;
            end
            lone_claim(HANDOVERS[i], $sformatf("claim handover %0d, port %0d after port %0d", i + 1,
                                               HANDOVERS[i], last));
            last = HANDOVERS[i];
        end

        // all six ports waiting, then four
        if (failures == failed) begin
            claim_rotation(last, '{0, 1, 2, 3, 4, 5});
        end
        if (failures == failed) begin
            fill_queue();
            lone_claim(2, "claim to port 2 before the second rotation");
            claim_rotation(2, '{0, 1, 4, 5});
        end

        // kept entry
        if (failures == failed) begin
            fill_queue();
            kept_entry(1, 3, 24, 1'b1);
            kept_entry(4, 0, 80, 1'b0);
        end
        flush_queue();

        // large refills in every place of the list
        failed = failures;
        for (int round = 0; round < 4 && failures == failed; round++) begin
            cover_third_refill(round, round == 3 ? SIZE_1G : SIZE_2M);
        end
        asking_stop = 1'b1;
        cycles(2);
    endtask

    // ------------------------------------------------------------------------
    // command_cut: a core command whose data phase a fabric reset cuts
    // ------------------------------------------------------------------------

    // Pages held for the fabric reset runs: lone at bank 0 entry 0, zero
    // with VPN, ASID and VMID 0 (what cleared INV_ registers name) at entry
    // 1, two more pages in each of banks 0 and 1, and six pages in bank 2,
    // the last at entry 5. Only the two of each bank see traffic.
    page_key_t lone;
    page_key_t zero;
    page_key_t bank0_pages [2];
    page_key_t bank1_pages [2];
    page_key_t bank2_pages [6];

    task automatic place_cut_pages();
        lone = make_key(36'h12341e800, 16'h0001, 8'h01);
        zero = make_key(36'h0, 16'h0000, 8'h00);
        bank0_pages[0] = make_key(36'h12341e804, 16'h0001, 8'h01);
        bank0_pages[1] = make_key(36'h12341e808, 16'h0001, 8'h01);
        bank1_pages[0] = make_key(36'h12341e801, 16'h0001, 8'h01);
        bank1_pages[1] = make_key(36'h12341e805, 16'h0001, 8'h01);
        for (int i = 0; i < 6; i++) begin
            bank2_pages[i] = make_key(36'h12341e802 + 36'(4 * i), 16'h0001, 8'h01);
        end
        invalidate(INV_ALL, make_key(36'h0));
        touch('{lone});
        touch('{zero});
        touch('{bank0_pages[0], bank0_pages[1]});
        touch('{bank1_pages[0], bank1_pages[1]});
        for (int i = 0; i < 6; i++) begin
            touch('{bank2_pages[i]});
        end
        if (model().index_of(0, lone) != 0 || model().index_of(2, bank2_pages[5]) != 5) begin
            fail($sformatf("set-up: %s at bank 0 index %0d and %s at bank 2 index %0d, 0 and 5 intended",
                           key_text(lone), model().index_of(0, lone), key_text(bank2_pages[5]),
                           model().index_of(2, bank2_pages[5])));
        end
    endtask

    // The ENTRY_ registers after an entry read of bank 2 entry 5 whose
    // result was dropped: 0 after the fabric reset, or that entry
    task automatic check_entry_registers(string context_text);
        logic [31:0] tag_lo;
        logic [31:0] tag_hi;
        logic [31:0] id;
        page_key_t   seen;
        dtlb_tb.u_ahb.read_register(REG_ENTRY_TAG_LO, tag_lo);
        dtlb_tb.u_ahb.read_register(REG_ENTRY_TAG_HI, tag_hi);
        dtlb_tb.u_ahb.read_register(REG_ENTRY_ID, id);
        seen = make_key({tag_hi[3:0], tag_lo}, id[15:0], id[23:16]);
        if ((tag_lo != 0 || tag_hi != 0 || id != 0) && seen != bank2_pages[5]) begin
            fail($sformatf("%s: ENTRY_ registers return %s, neither 0 nor bank 2 entry 5 (%s)%s",
                           context_text, key_text(seen), key_text(bank2_pages[5]),
                           pick(seen == lone, ", which is bank 0 entry 0", "")));
        end
    endtask

    // Bank 0 entry 0 still hits and no parity error was logged against it
    task automatic check_lone_entry(string context_text);
        logic [31:0] value;
        clear_parity_log();
        expect_hit(lone);
        read_parity_log(value, 1'b0);
        if (value[31] && value[6:5] == 2'd0) begin
            fail($sformatf("%s: PARITY_LOG %08h records an error in bank 0 index %0d, which no command selected",
                           context_text, value, value[4:0]));
        end
    endtask

    // Six ports look up two pages in each of banks 0 to 2 while the command
    // runs, so that an invalidation shows as a cycle in which each of these
    // banks loses a lookup. The fabric reset falls offset_ns after the edge that ends the
    // command's address phase and lasts length fabric cycles. The master
    // holds its data phase through the reset.
    task automatic cut_command(bit entry, real offset_ns, int length);
        page_key_t     pages [PORTS];
        longint        start;
        bit            stop;
        int            performed;
        operation_t    op;
        ahb_result_t   result;
        string         context_text;
        logic [7:0]    address;
        page_key_t     nobody;
        nobody = make_key(36'h2a5a5a5a4, 16'h0001, 8'h01);
        address = entry ? REG_ENTRY_CMD : REG_INV_CMD;
        context_text = $sformatf("%s cut by a fabric reset %0.2f ns into its data phase for %0d cycles",
                                 pick(entry, "ENTRY_CMD", "INV_CMD"), offset_ns, length);
        pages[0] = bank0_pages[0];
        pages[1] = bank0_pages[1];
        pages[2] = bank1_pages[0];
        pages[3] = bank1_pages[1];
        pages[4] = bank2_pages[0];
        pages[5] = bank2_pages[1];

        if (entry) begin
            dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, {22'd0, 2'd2, 3'd0, 5'd5});
        end else begin
            dtlb_tb.u_ahb.write_register(REG_INV_VPN_LO, nobody.vpn[31:0]);
            dtlb_tb.u_ahb.write_register(REG_INV_VPN_HI, {28'd0, nobody.vpn[35:32]});
            dtlb_tb.u_ahb.write_register(REG_INV_ID, {8'd0, nobody.vmid, nobody.asid});
        end

        stop = 1'b0;
        start = current_cycle;
        fork
            keep_requesting(pages, stop);
            begin
                cycles(12);
                op = entry ? model().begin_entry_read(2, 5, 1'b1, current_cycle)
                           : model().begin_invalidate(INV_BY_VA, nobody, current_cycle);
                dtlb_tb.u_ahb.hold_through_reset = 1'b1;
                fork
                    dtlb_tb.u_ahb.access(address, 1'b1, entry ? 32'd1 : {30'd0, INV_BY_VA}, 2, result);
                    begin
                        address_phase_edge(address);
                        #(offset_ns * 1ns);
                        fabric_rst_n = 1'b0;
                        fabric_cycles(length);
                        @(negedge fabric_clk);
                        fabric_rst_n = 1'b1;
                    end
                join
                dtlb_tb.u_ahb.hold_through_reset = 1'b0;
                // performed once or not at all
                if (entry) begin
                    model().abandon_operation(op, current_cycle);
                end else begin
                    model().end_operation(op, current_cycle);
                end
                cycles(40);
                stop = 1'b1;
            end
        join
        dtlb_tb.u_lsu.drop_all();
        drain();

        if (entry) begin
            check_entry_registers(context_text);
        end else begin
            performed = 0;
            for (longint t = start; t <= current_cycle; t++) begin
                if (dtlb_tb.u_scoreboard.lost_banks.exists(t)) begin
                    performed += int'(dtlb_tb.u_scoreboard.lost_banks[t][2:0] == 3'b111);
                end
            end
            if (performed > 1) begin
                fail($sformatf("%s: the invalidation took the slots of banks 0 to 2 in %0d cycles, once at most expected",
                               context_text, performed));
            end
            expect_hit(zero);
        end
        check_lone_entry(context_text);
        touch('{bank2_pages[5]});
    endtask

    // The reset falls 1 to 5.5 fabric cycles after the data phase began
    task automatic run_command_cut();
        real period;
        int  failed;
        resets_possible = 1'b1;
        period = dtlb_tb.fabric_period_ns;
        place_cut_pages();
        for (int entry = 0; entry < 2; entry++) begin
            failed = failures;
            for (int half = 2; half <= 11 && failures == failed; half++) begin
                for (int length = 4; length <= 6 && failures == failed; length++) begin
                    cut_command(entry == 1, period * half / 2.0 + 0.1, length);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // operand_cut: a fabric reset before the core domain takes a command
    // ------------------------------------------------------------------------

    // Port 3 misses on new pages of bank 3 in every cycle, so that refills
    // keep the maintenance path busy, and starts lead core cycles after a
    // fabric_clk edge. ENTRY_CMD for bank 2 entry 5 starts a fixed number of
    // fabric cycles after that edge, so lead sets where the command meets
    // the refills. A fabric reset falls offset_ns after the edge ending its
    // address phase, within its first data phase cycle. The master is reset
    // with the slave and drops the transfer.
    task automatic cut_operands(real offset_ns, int length, int lead, inout int next);
        entry_image_t image;
        bit           stop;
        string        context_text;
        context_text = $sformatf("ENTRY_CMD cut by a fabric reset %0.2f ns into its data phase for %0d cycles, lead %0d",
                                 offset_ns, length, lead);
        dtlb_tb.u_ahb.write_register(REG_ENTRY_SEL, {22'd0, 2'd2, 3'd0, 5'd5});
        fabric_cycles(1);
        stop = 1'b0;
        fork
            begin
                cycles(lead);
                while (!stop) begin
                    if (dtlb_tb.u_lsu.depth(3) < 2) begin
                        request(3, make_key({16'h000a, 18'(next), 2'd3}, 16'h0001, 8'h01));
                        next++;
                    end
                    @(posedge core_clk);
                end
            end
            begin
                fabric_cycles(10);
                fork
                    read_entry(2, 5, 1'b1, image, 1'b0, 1'b0, '0, 1'b0);
                    begin
                        address_phase_edge(REG_ENTRY_CMD);
                        #(offset_ns * 1ns);
                        fabric_rst_n = 1'b0;
                        fabric_cycles(length);
                        @(negedge fabric_clk);
                        fabric_rst_n = 1'b1;
                    end
                join
                cycles(40);
                stop = 1'b1;
            end
        join
        drain();
        check_entry_registers(context_text);
        check_lone_entry(context_text);
        touch('{bank2_pages[5]});
    endtask

    task automatic run_operand_cut();
        real period;
        int  failed;
        int  next;
        resets_possible = 1'b1;
        period = dtlb_tb.fabric_period_ns;
        dtlb_tb.u_l2.delay_min = 4;
        dtlb_tb.u_l2.delay_max = 4;
        place_cut_pages();
        next = 0;
        failed = failures;
        for (int lead = 0; lead < 6 && failures == failed; lead++) begin
            for (int point = 1; point <= 3 && failures == failed; point += 2) begin
                for (int length = 4; length <= 6 && failures == failed; length++) begin
                    cut_operands(period * point / 5.0, length, lead, next);
                end
            end
        end
        wait_walks(400);
    endtask

    // ------------------------------------------------------------------------
    // cases: directed scenario files
    // ------------------------------------------------------------------------

    task automatic run_scenario(string path);
        int     file;
        int     line_number;
        longint start;
        string  line;
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("scenario %s cannot be opened", path));
            return;
        end
        $display("scenario %s", path);
        start = current_cycle;
        line_number = 0;
        while ($fgets(line, file) > 0) begin
            string       command;
            int          at;
            int          count;
            logic [63:0] a;
            logic [63:0] b;
            logic [63:0] c;
            logic [63:0] d;
            logic [63:0] e;
            line_number++;
            if (line.len() == 0 || line.substr(0, 0) == "#" || line.substr(0, 0) == "\n") begin
                continue;
            end
            a = 0;
            b = 0;
            c = 0;
            d = 0;
            e = 0;
            // Arguments left out are 0. They are padded, because a scan that
            // runs out of text reports no fields at all.
            count = $sscanf({line, " 0 0 0 0 0"}, "%d %s %h %h %h %h %h", at, command, a, b, c, d, e);
            if (count < 2) begin
                continue;
            end
            while (current_cycle - start < at) begin
                @(posedge core_clk);
            end
            case (command)
                "request":      request(int'(a), make_key(b[35:0], c[15:0], d[7:0]), e[0]);
                "region":       dtlb_tb.u_l2.add_region(make_key(a[35:0], b[15:0], c[7:0]), d[1:0], e[0]);
                "remap":        dtlb_tb.u_l2.remap(make_key(a[35:0], b[15:0], c[7:0]));
                "attr":         dtlb_tb.u_l2.attr_override[make_key(a[35:0], b[15:0], c[7:0])] = d[9:0];
                "hold":         dtlb_tb.u_l2.hold(make_key(a[35:0], b[15:0], c[7:0]));
                "release":      dtlb_tb.u_l2.release_all();
                "delay": begin
                    dtlb_tb.u_l2.delay_min = int'(a);
                    dtlb_tb.u_l2.delay_max = int'(b);
                end
                "miss_ready":   dtlb_tb.u_l2.ready_mode = a == 0 ? dtlb_tb.u_l2.READY_HELD
                                                         : a == 1 ? dtlb_tb.u_l2.READY_ALWAYS
                                                         : dtlb_tb.u_l2.READY_RANDOM;
                "invalidate":   invalidate(a[1:0], make_key(b[35:0], c[15:0], d[7:0]));
                "entry_read": begin
                    entry_image_t image;
                    read_entry(int'(a), int'(b), c[0], image);
                end
                "parity_log": begin
                    logic [31:0] value;
                    read_parity_log(value);
                end
                "parity_clear": clear_parity_log();
                "core_reset":   core_reset(int'(a));
                "fabric_reset": begin
                    #(0.5ns);
                    fabric_rst_n = 1'b0;
                    fabric_cycles(int'(a));
                    @(negedge fabric_clk);
                    fabric_rst_n = 1'b1;
                end
                "drain":        drain();
                "walks":        wait_walks(400);
                "expect_hit":   expect_hit(make_key(a[35:0], b[15:0], c[7:0]), d[0]);
                default:        fail($sformatf("%s line %0d: unknown command %s", path, line_number, command));
            endcase
        end
        $fclose(file);
        drain();
        wait_walks(400);
    endtask

    task automatic run_cases();
        int    list;
        string name;
        resets_possible = 1'b1;
        list = $fopen("tests/cases/list.txt", "r");
        if (list == 0) begin
            fail("tests/cases/list.txt cannot be opened");
            return;
        end
        while ($fscanf(list, "%s", name) == 1) begin
            run_scenario({"tests/cases/", name});
            dtlb_tb.u_l2.clear_regions();
            dtlb_tb.u_l2.release_all();
            dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
            core_reset(8);
            cycles(10);
        end
        $fclose(list);
    endtask

    typedef string names_t[$];

    function automatic names_t split_names(string text);
        names_t names;
        int     start;
        start = 0;
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text.getc(i) == ",") begin
                names.push_back(text.substr(start, i - 1));
                start = i + 1;
            end
        end
        return names;
    endfunction

    initial begin
        names_t names;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        concluded = 1'b0;
        resets_possible = 1'b0;
        seed = 1;
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        void'($value$plusargs("seed=%d", seed));
        last_seed = seed;
        void'($value$plusargs("last_seed=%d", last_seed));
        seed_all(seed);
        reset_both();
        $display("run %s seed %0d core period %0.3f ns fabric period %0.3f ns", test, seed,
                 dtlb_tb.core_period_ns, dtlb_tb.fabric_period_ns);

        // Each run in a process of its own keeps the simulator's functions
        // small enough to compile in reasonable time. Runs named together,
        // separated by commas, follow each other after a reset of both
        // domains.
        names = split_names(test);
        foreach (names[n]) begin
            if (n > 0) begin
                drain();
                wait_walks(400);
                drain();
                dtlb_tb.u_l2.clear_regions();
                dtlb_tb.u_l2.release_all();
                dtlb_tb.u_l2.ready_mode = dtlb_tb.u_l2.READY_ALWAYS;
                reset_both();
            end
            if (names.size() > 1) begin
                $display("run %s from cycle %0d", names[n], current_cycle);
            end
            case (names[n])
                "workload": fork run_workload(); join
                "conflict": fork run_conflict(); join
                "order":    fork run_order(); join
                "merge":    fork run_merge(); join
                "walks":    fork run_walks(); join
                "ahb":      fork run_ahb(); join
                "stale":    fork run_stale(); join
                "traffic":  fork run_traffic(); join
                "reset":    fork run_reset(); join
                "parity":   fork run_parity(); join
                "random":   fork run_random_seeds(); join
                "cases":    fork run_cases(); join
                "bridge":   fork run_bridge(); join
                "refill_cover":  fork run_refill_cover(); join
                "repeated_miss": fork run_repeated_miss(); join
                "command_cut":   fork run_command_cut(); join
                "operand_cut":   fork run_operand_cut(); join
                "admission":     fork run_admission(); join
                default:    fail($sformatf("unknown test %s", names[n]));
            endcase
        end
        finish();
    end

endmodule
