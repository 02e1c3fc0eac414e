// ============================================================================
// dtlb_scoreboard.sv  Port monitors, ordering, timing and content checks
// ============================================================================

module dtlb_scoreboard
    import dtlb_bench_pkg::*;
(
    input logic         core_clk,
    input logic         core_rst_n,
    input logic [5:0]   req_valid,
    input logic [5:0]   req_ready,
    input logic [287:0] req_va,
    input logic [95:0]  req_asid,
    input logic [47:0]  req_vmid,
    input logic [5:0]   req_user,
    input logic [5:0]   resp_valid,
    input logic [5:0]   resp_hit,
    input logic [215:0] resp_ppn,
    input logic [59:0]  resp_attr,
    input logic [5:0]   resp_fault,
    input logic         miss_valid,
    input logic         miss_ready,
    input logic [35:0]  miss_vpn,
    input logic [15:0]  miss_asid,
    input logic [7:0]   miss_vmid,
    input logic         refill_valid,
    input logic         refill_ready,
    input logic [35:0]  refill_vpn,
    input logic [15:0]  refill_asid,
    input logic [7:0]   refill_vmid,
    input logic [1:0]   refill_size,
    input logic [35:0]  refill_ppn,
    input logic [9:0]   refill_attr
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    typedef struct {
        longint    accepted;
        longint    issued;
    } port_time_t;

    typedef struct {
        longint    cycle;
        int        bank;
        page_key_t key;
        int        rank;
    } issued_t;

    typedef struct {
        int           port;
        int           rank;
        request_t     request;
        bit           hit;
        logic [35:0]  ppn;
        logic [9:0]   attr;
        bit           fault;
    } response_t;

    typedef struct {
        longint       cycle;
        bit           hit;
        logic [35:0]  ppn;
        logic [9:0]   attr;
    } last_result_t;

    // Sampling edge, counted from the first that sees core_rst_n change, from
    // which the outputs must show it. The pin moves between edges, so the
    // sixth edge after it is the last one within six core_clk cycles.
    localparam int RESET_SHOWN = 6;

    dtlb_reference_model::reference_model model;

    request_t      pending [int][$];
    port_time_t    timeline [int][$];
    longint        last_issue [PORTS];
    issued_t       issued [longint][$];
    logic [5:0]    ready_history [longint];
    last_result_t  last_result [page_key_t];

    // Banks in which a waiting request lost its slot, by cycle
    bit [3:0]      lost_banks [longint];

    int            low_run;
    int            high_run;

    // Sampling edges since core_rst_n last fell, also after it rose again.
    // A pulse shorter than six cycles still resets the core domain, at the
    // same edges as a long one.
    int            fall_age;
    int            pulse_length;

    // From the sixth edge after a fall until the edge that leaves reset
    bit            reset_shown;

    // Outputs are judged only once the first core reset has acted
    bit            reset_seen;
    bit            miss_holding;
    page_key_t     miss_held_key;
    dtlb_reference_model::walk_t presented_walk;

    // Readiness after a core reset and the first answer that follows
    bit            awaiting_ready;
    longint        ready_cycle;
    longint        first_accepted;
    logic [5:0]    first_ports;

    // Counters and figures
    bit            measuring;
    longint        measure_start;
    longint        measured_responses;
    int            measured_latency;
    longint        responses;
    longint        hits;
    longint        misses;
    longint        faults;
    longint        walks;
    page_key_t     walk_log[$];
    longint        refills;
    longint        accepted_requests;
    longint        late_responses;
    int            max_latency;
    int            max_waiting;
    int            last_latency [PORTS];
    longint        first_measured;
    longint        last_measured;

    // Transfer log of a window of cycles, for debugging a failure
    longint        trace_from;
    longint        trace_to;

    function automatic bit tracing(longint c);
        return c >= trace_from && c <= trace_to;
    endfunction

    initial begin
        trace_from = -1;
        trace_to = -1;
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
        model = new();
        current_cycle = 0;
        failures = 0;
        low_run = 0;
        high_run = 0;
        fall_age = 0;
        pulse_length = 0;
        reset_shown = 1'b0;
        reset_seen = 1'b0;
        awaiting_ready = 1'b0;
        ready_cycle = -1;
        first_accepted = -1;
        first_ports = '0;
        miss_holding = 1'b0;
        measuring = 1'b0;
        measure_start = 0;
        first_measured = -1;
        last_measured = 0;
        measured_responses = 0;
        measured_latency = 0;
        responses = 0;
        hits = 0;
        misses = 0;
        faults = 0;
        walks = 0;
        refills = 0;
        accepted_requests = 0;
        late_responses = 0;
        max_latency = 0;
        max_waiting = 0;
        for (int p = 0; p < PORTS; p++) begin
            last_issue[p] = -1;
            last_latency[p] = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic page_key_t request_key(int p);
        page_key_t key;
        key.vpn = req_va[48*p+12 +: 36];
        key.asid = req_asid[16*p +: 16];
        key.vmid = req_vmid[8*p +: 8];
        return key;
    endfunction

    function automatic void flush_ports();
        for (int p = 0; p < PORTS; p++) begin
            pending[p].delete();
            timeline[p].delete();
            last_issue[p] = -1;
        end
        miss_holding = 1'b0;
    endfunction

    function automatic bit idle();
        for (int p = 0; p < PORTS; p++) begin
            if (pending[p].size() != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic bit has_result(page_key_t key, longint since, output bit hit);
        hit = 1'b0;
        if (!last_result.exists(key) || last_result[key].cycle < since) begin
            return 1'b0;
        end
        hit = last_result[key].hit;
        return 1'b1;
    endfunction

    // A merged lookup counts as replayed when any of its requests is, and
    // takes its lowest port number.
    function automatic int merged_rank(int a, int b);
        bit replayed;
        int port;
        replayed = a < 8 || b < 8;
        port = (a % 8) < (b % 8) ? a % 8 : b % 8;
        return (replayed ? 0 : 8) + port;
    endfunction

    // Answers late only when it lost arbitration in every waiting cycle
    function automatic void check_stalls(int p, request_t request, longint issue);
        int bank;
        bank = bank_of(request.key.vpn);
        for (longint t = request.accepted + 1; t < issue; t++) begin
            int        my_rank;
            page_key_t keys[$];
            int        ranks[$];
            if (last_issue[p] >= t) begin
                continue;
            end
            my_rank = (t > request.accepted + 1 ? 0 : 8) + p;
            if (issued.exists(t)) begin
                foreach (issued[t][e]) begin
                    issued_t lookup;
                    int found;
                    lookup = issued[t][e];
                    if (lookup.bank != bank) begin
                        continue;
                    end
                    found = -1;
                    foreach (keys[k]) begin
                        if (keys[k] == lookup.key) begin
                            found = k;
                        end
                    end
                    if (found < 0) begin
                        keys.push_back(lookup.key);
                        ranks.push_back(lookup.rank);
                    end else begin
                        ranks[found] = merged_rank(ranks[found], lookup.rank);
                    end
                end
            end
            foreach (keys[k]) begin
                if (keys[k] == request.key) begin
                    fail($sformatf("port %0d request accepted in cycle %0d was not merged with the lookup of its own page issued in cycle %0d",
                                   p, request.accepted, t));
                    return;
                end
                if (ranks[k] > my_rank) begin
                    fail($sformatf("port %0d request (%s) accepted in cycle %0d lost bank %0d in cycle %0d to %s %s of port %0d (section 3.2 order)",
                                   p, pick(t > request.accepted + 1, "replayed", "new"), request.accepted, bank, t,
                                   pick(ranks[k] >= 8, "a new lookup", "a replayed lookup"), key_text(keys[k]), ranks[k] % 8));
                    return;
                end
            end
            if (keys.size() > 2) begin
                fail($sformatf("bank %0d served %0d distinct lookups in cycle %0d", bank, keys.size(), t));
                return;
            end
            if (keys.size() < 2 && !model.slots_reserved(bank, t + 3, keys.size())) begin
                fail($sformatf("port %0d request accepted in cycle %0d waited in cycle %0d although bank %0d had a free slot (latency %0d, section 3.3)",
                               p, request.accepted, t, bank, issue + 5 - request.accepted));
                return;
            end
        end
    endfunction

    // req_ready for cycle t+1 from the issue times of cycle t
    function automatic void check_ready_rule(longint t);
        if (!ready_history.exists(t + 1)) begin
            return;
        end
        for (int p = 0; p < PORTS; p++) begin
            bit expected;
            int waiting;
            expected = 1'b1;
            waiting = 0;
            foreach (timeline[p][r]) begin
                port_time_t entry;
                entry = timeline[p][r];
                if (entry.accepted <= t - 2 && (entry.issued >= t || entry.issued < 0)) begin
                    expected = 1'b0;
                end
                if (entry.accepted == t - 1 && entry.issued != t) begin
                    expected = 1'b0;
                end
                if (entry.accepted <= t - 1 && (entry.issued > t || entry.issued < 0)) begin
                    waiting++;
                end
            end
            if (waiting > max_waiting) begin
                max_waiting = waiting;
            end
            if (waiting > 2) begin
                fail($sformatf("port %0d holds %0d waiting requests at the end of cycle %0d (at most two, section 3.3)",
                               p, waiting, t));
            end
            if (ready_history[t + 1][p] != expected) begin
                fail($sformatf("req_ready[%0d] is %0b in cycle %0d, the rule of section 3.3 gives %0b",
                               p, ready_history[t + 1][p], t + 1, expected));
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        longint c;
        c = ++current_cycle;

        // core reset pin
        if (!core_rst_n) begin
            if (low_run == 0) begin
                fall_age = 0;
            end
            low_run++;
            high_run = 0;
            pulse_length = low_run;
        end else begin
            low_run = 0;
            high_run++;
        end
        if (fall_age < RESET_SHOWN + 1) begin
            fall_age++;
        end

        // requests accepted up to here are cleared by the reset
        if (fall_age == RESET_SHOWN) begin
            flush_ports();
        end
        if (low_run >= RESET_SHOWN) begin
            reset_seen = 1'b1;
        end
        if (!reset_seen) begin
            ready_history[c] = req_ready;
        end else begin
            core_cycle(c);
        end
    end

    // ------------------------------------------------------------------------
    // Checks of one cycle
    // ------------------------------------------------------------------------

    function automatic void core_cycle(longint c);
        response_t answered[$];

        // core reset shown at the outputs, for pulses of any length
        if (fall_age == RESET_SHOWN) begin
            reset_shown = 1'b1;
            if (req_ready != 0 || refill_ready || resp_valid != 0 || miss_valid) begin
                fail($sformatf("core domain not in reset on the sixth edge after core_rst_n falls (low for %0d cycles, section 2.1): req_ready %b refill_ready %b resp_valid %b miss_valid %b",
                               pulse_length, req_ready, refill_ready, resp_valid, miss_valid));
            end
        end else if (reset_shown && (resp_valid != 0 || miss_valid)) begin
            fail($sformatf("resp_valid %b miss_valid %b before the core domain leaves reset, %0d edges after core_rst_n rises",
                           resp_valid, miss_valid, high_run));
        end
        if (reset_shown && high_run >= 1 && (req_ready != 0 || refill_ready || high_run > RESET_SHOWN)) begin
            reset_shown = 1'b0;
        end

        if (low_run > RESET_SHOWN) begin
            if (req_ready != 0 || refill_ready || resp_valid != 0 || miss_valid) begin
                fail($sformatf("core domain in reset but req_ready %b refill_ready %b resp_valid %b miss_valid %b",
                               req_ready, refill_ready, resp_valid, miss_valid));
            end
        end
        if (high_run == 1 && pulse_length >= RESET_SHOWN && req_ready != 0) begin
            fail($sformatf("req_ready %b in the first cycle after core_rst_n rises", req_ready));
        end
        if (high_run == RESET_SHOWN && req_ready != 6'b111111) begin
            fail($sformatf("req_ready %b six cycles after core_rst_n rises (section 2.1)", req_ready));
        end

        // ready after core reset
        if (fall_age == RESET_SHOWN) begin
            awaiting_ready = 1'b1;
            ready_cycle = -1;
            first_accepted = -1;
        end
        if (low_run > 0) begin
            first_accepted = -1;
        end
        if (awaiting_ready && high_run >= 1) begin
            if (req_ready != 0 || refill_ready) begin
                // every core flop leaves reset in the same cycle
                if (req_ready != 6'b111111 || !refill_ready) begin
                    fail($sformatf("core domain leaves reset piecemeal: req_ready %b refill_ready %b on edge %0d after core_rst_n rises (section 2.1)",
                                   req_ready, refill_ready, high_run));
                end
                awaiting_ready = 1'b0;
                ready_cycle = c;
            end else if (high_run >= RESET_SHOWN) begin
                fail($sformatf("core domain not ready six cycles after core_rst_n rises: req_ready %b refill_ready %b (section 2.1)",
                               req_ready, refill_ready));
                awaiting_ready = 1'b0;
            end
        end
        ready_history[c] = req_ready;
        if (tracing(c)) begin
            note($sformatf("req_valid %b req_ready %b", req_valid, req_ready));
        end

        // responses
        for (int p = 0; p < PORTS; p++) begin
            logic [35:0] ppn;
            logic [9:0]  attr;
            ppn = resp_ppn[36*p +: 36];
            attr = resp_attr[10*p +: 10];
            if (!resp_valid[p]) begin
                if (resp_hit[p] || ppn != 0 || attr != 0 || resp_fault[p]) begin
                    fail($sformatf("port %0d resp_ outputs not 0 outside resp_valid", p));
                end
                continue;
            end
            if (pending[p].size() == 0) begin
                fail($sformatf("port %0d response with no request outstanding", p));
                continue;
            end
            begin
                response_t  r;
                request_t   request;
                longint     issue;
                int         latency;
                request = pending[p][0];
                void'(pending[p].pop_front());
                issue = c - 5;
                latency = int'(c - request.accepted);
                if (latency < 6) begin
                    fail($sformatf("port %0d answered after %0d cycles (section 3.3 gives 6)", p, latency));
                end
                if (latency > 6) begin
                    late_responses++;
                end
                if (latency > max_latency) begin
                    max_latency = latency;
                end
                last_latency[p] = latency;
                if (measuring && request.accepted >= measure_start) begin
                    if (latency > measured_latency) begin
                        measured_latency = latency;
                    end
                    if (first_measured < 0) begin
                        first_measured = c;
                    end
                    last_measured = c;
                    measured_responses++;
                end
                check_stalls(p, request, issue);
                for (longint t = request.accepted + 1; t < issue; t++) begin
                    if (t > last_issue[p]) begin
                        lost_banks[t][bank_of(request.key.vpn)] = 1'b1;
                    end
                end
                last_issue[p] = issue;
                foreach (timeline[p][k]) begin
                    if (timeline[p][k].issued < 0) begin
                        timeline[p][k].issued = issue;
                        break;
                    end
                end
                issued[issue].push_back('{cycle: issue, bank: bank_of(request.key.vpn), key: request.key,
                                   rank: (issue > request.accepted + 1 ? 0 : 8) + p});
                if (tracing(c)) begin
                    note($sformatf("port %0d answers %s (accepted %0d, issued %0d): hit %0b ppn %09h attr %03h fault %0b",
                                   p, key_text(request.key), request.accepted, issue, resp_hit[p], ppn, attr, resp_fault[p]));
                end
                r.port = p;
                r.request = request;
                r.hit = resp_hit[p];
                r.ppn = ppn;
                r.attr = attr;
                r.fault = resp_fault[p];
                if (!r.hit && (ppn != 0 || attr != 0 || r.fault)) begin
                    fail($sformatf("port %0d miss with ppn %09h attr %03h fault %0b (must be 0)", p, ppn, attr, r.fault));
                end
                if (r.hit && r.fault != access_faults(attr, p, request.user)) begin
                    fail($sformatf("port %0d %s %s access with attr %03h: fault %0b, expected %0b",
                                   p, pick(is_store_port(p), "store", "load"), pick(request.user, "user", "supervisor"),
                                   attr, r.fault, !r.fault));
                end
                answered.push_back(r);
                responses++;
                if (r.hit) begin
                    hits++;
                    faults += r.fault;
                end else begin
                    misses++;
                end
                last_result[request.key] = '{cycle: c, hit: r.hit, ppn: ppn, attr: attr};
            end
        end
        if (low_run > RESET_SHOWN && resp_valid != 0) begin
            fail("response while the core domain is in reset");
        end

        // first answer after core reset
        if (first_accepted >= 0 && c == first_accepted + 6) begin
            bit slots_taken;
            slots_taken = 1'b1;
            for (int p = 0; p < PORTS; p++) begin
                if (first_ports[p] && pending[p].size() > 0
                    && !model.slots_reserved(bank_of(pending[p][0].key.vpn), first_accepted + 4, 0)) begin
                    slots_taken = 1'b0;
                end
            end
            if ((resp_valid & first_ports) == 0 && !slots_taken) begin
                fail($sformatf("no answer in cycle %0d to the first requests after core reset, accepted in cycle %0d on ports %b (section 3.3 gives six cycles)",
                               c, first_accepted, first_ports));
            end
            first_accepted = -1;
        end

        // lookups of the cycle, merged by page, bank by bank in slot order
        begin
            response_t lookups[$];
            lookups.delete();
            for (int i = 0; i < answered.size(); i++) begin
                bit merged;
                merged = 1'b0;
                foreach (lookups[l]) begin
                    if (lookups[l].request.key == answered[i].request.key) begin
                        merged = 1'b1;
                        if (lookups[l].hit != answered[i].hit || lookups[l].ppn != answered[i].ppn
                            || lookups[l].attr != answered[i].attr) begin
                            fail($sformatf("ports %0d and %0d answered one page differently in one cycle",
                                           lookups[l].port, answered[i].port));
                        end
                    end
                end
                if (!merged) begin
                    lookups.push_back(answered[i]);
                end
            end
            foreach (lookups[l]) begin
                lookups[l].rank = 16;
                foreach (answered[i]) begin
                    if (answered[i].request.key == lookups[l].request.key) begin
                        lookups[l].rank = merged_rank(lookups[l].rank == 16 ? 15 : lookups[l].rank,
                                                      ((c - 5 > answered[i].request.accepted + 1) ? 0 : 8) + answered[i].port);
                    end
                end
            end
            lookups.sort(x) with ({bank_of(x.request.key.vpn), x.rank});
            foreach (lookups[l]) begin
                string error;
                error = model.check_lookup(lookups[l].request.key, c - 2, lookups[l].hit,
                                           lookups[l].ppn, lookups[l].attr);
                if (error != "") begin
                    fail($sformatf("port %0d (accepted in cycle %0d): %s", lookups[l].port,
                                   lookups[l].request.accepted, error));
                end
            end
        end

        // retrospective checks of cycle c-5, from the edge at which req_ready must follow the rule
        if (high_run >= RESET_SHOWN + 5) begin
            check_ready_rule(c - 5);
        end

        // accepted requests
        for (int p = 0; p < PORTS; p++) begin
            if (req_valid[p] && req_ready[p]) begin
                request_t request;
                request.port = p;
                request.accepted = c;
                request.key = request_key(p);
                request.va = req_va[48*p +: 48];
                request.user = req_user[p];
                request.number = int'(accepted_requests);
                pending[p].push_back(request);
                if (tracing(c)) begin
                    note($sformatf("port %0d accepts %s user %0b", p, key_text(request.key), request.user));
                end
                timeline[p].push_back('{accepted: c, issued: -1});
                accepted_requests++;
                if (ready_cycle >= 0) begin
                    first_accepted = c;
                    first_ports = 6'b000000;
                    ready_cycle = -1;
                end
                if (first_accepted == c) begin
                    first_ports[p] = 1'b1;
                end
                if (low_run >= RESET_SHOWN) begin
                    fail($sformatf("port %0d request accepted during core reset", p));
                end
            end
            if (pending[p].size() > 0 && c - pending[p][0].accepted > 200) begin
                fail($sformatf("port %0d request accepted in cycle %0d never answered", p, pending[p][0].accepted));
                pending[p].delete();
                timeline[p].delete();
            end
        end

        // miss port
        if (miss_valid) begin
            page_key_t key;
            key.vpn = miss_vpn;
            key.asid = miss_asid;
            key.vmid = miss_vmid;
            if (miss_holding) begin
                if (key != miss_held_key) begin
                    fail($sformatf("miss_ outputs changed from %s to %s while miss_ready was low",
                                   key_text(miss_held_key), key_text(key)));
                    presented_walk.key = key;
                end
            end else begin
                string error;
                error = model.walk_presented(key, c, presented_walk);
                if (error != "") begin
                    fail(error);
                end
            end
            if (miss_ready) begin
                if (tracing(c)) begin
                    note($sformatf("walk %s", key_text(key)));
                end
                model.walk_transferred(presented_walk, c);
                walks++;
                walk_log.push_back(key);
                if (model.outstanding_walks() > 8) begin
                    fail($sformatf("%0d walks outstanding, the miss queue holds eight", model.outstanding_walks()));
                end
                miss_holding = 1'b0;
            end else begin
                miss_holding = 1'b1;
                miss_held_key = key;
            end
        end else begin
            if (miss_holding && low_run == 0) begin
                fail("miss_valid fell while miss_ready was low");
            end
            miss_holding = 1'b0;
        end

        // refill port
        if (refill_valid && refill_ready) begin
            page_key_t key;
            key.vpn = refill_vpn;
            key.asid = refill_asid;
            key.vmid = refill_vmid;
            if (tracing(c)) begin
                note($sformatf("refill %s size %0d ppn %09h attr %03h", key_text(key), refill_size, refill_ppn, refill_attr));
            end
            model.refill(key, refill_size, refill_ppn, refill_attr, c);
            refills++;
        end

        // housekeeping
        if (issued.exists(c - 300)) begin
            issued.delete(c - 300);
        end
        if (lost_banks.exists(c - 300)) begin
            lost_banks.delete(c - 300);
        end
        if (ready_history.exists(c - 64)) begin
            ready_history.delete(c - 64);
        end
        for (int p = 0; p < PORTS; p++) begin
            while (timeline[p].size() > 0 && timeline[p][0].issued >= 0 && timeline[p][0].issued < c - 20) begin
                void'(timeline[p].pop_front());
            end
        end
        if (c % 64 == 0) begin
            model.prune(c);
        end

        // the reset has acted by now, after what was in flight is checked
        if (fall_age == RESET_SHOWN - 1) begin
            model.clear(c);
            last_result.delete();
        end
    endfunction

endmodule
