// ============================================================================
// dtlb_reference_model.sv  Reference model of entries, walks and logs
// ============================================================================

package dtlb_reference_model;

    import dtlb_bench_pkg::*;

    // ------------------------------------------------------------------------
    // Timing bounds seen from the ports
    // ------------------------------------------------------------------------

    // A refill accepted in cycle r is written in S3 of a cycle in
    // [r+REFILL_EARLIEST, r+REFILL_LATEST]. The upper bound is an assumption
    // of the bench (one AHB-Lite operation may go first).
    localparam int REFILL_EARLIEST = 2;
    localparam int REFILL_LATEST   = 24;

    // A lookup whose S3 is this many cycles or more after the acceptance of
    // a covering refill, and before its write, raises no walk.
    localparam int MISS_GRACE      = -1;

    localparam int HISTORY_KEEP    = 600;
    localparam int RECORD_KEEP     = 400;

    // ------------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------------

    // One version of an entry, written in S3 of a cycle in [written_lo, written_hi]
    typedef struct {
        int          uid;
        bit          valid;
        bit          maybe;
        page_key_t   key;
        logic [1:0]  size;
        bit          global;
        logic [35:0] ppn;
        logic [9:0]  attr;
        bit          parity_bad;
        bit          parity_maybe;
        longint      written_lo;
        longint      written_hi;
        int          record;
        int          operation;
    } version_t;

    typedef struct {
        page_key_t   key;
        longint      presented;
        longint      transferred;
        longint      origin_first;
        longint      origin_last;
    } walk_t;

    typedef struct {
        longint      cycle;
        int          bank;
        int          index;
    } parity_event_t;

    typedef struct {
        longint      lo;
        longint      hi;
        int          index;
        bit          victim;
    } bank_write_t;

    typedef struct {
        longint      lo;
        longint      hi;
        bit [3:0]    banks;
    } reserve_window_t;

    typedef struct {
        page_key_t   key;
        logic [1:0]  size;
        logic [35:0] ppn;
        logic [9:0]  attr;
        longint      accepted;
    } orphan_refill_t;

    // ------------------------------------------------------------------------
    // Install record of an accepted refill
    // ------------------------------------------------------------------------

    class install_record;
        int          id;
        page_key_t   key;
        logic [1:0]  size;
        bit          global;
        longint      accepted;
        longint      written_lo;
        longint      written_hi;
        longint      removed;
        bit          definite;
        int          uid [BANKS];
        int          index [BANKS];
        walk_t       walk;
        longint      order;
    endclass

    // ------------------------------------------------------------------------
    // AHB-Lite command performed by the core domain
    // ------------------------------------------------------------------------

    typedef enum int {OP_INVALIDATE, OP_ENTRY_READ, OP_LOG_READ, OP_LOG_CLEAR} op_kind_t;

    class operation;
        int          id;
        op_kind_t    kind;
        logic [1:0]  inv_kind;
        page_key_t   key;
        int          bank;
        int          index;
        bit          inject;
        longint      lo;
        longint      hi;
        bit          open;
        int          uids[$];
        longint      order;
    endclass

    // ------------------------------------------------------------------------
    // Possible outcomes of one lookup
    // ------------------------------------------------------------------------

    class lookup_outcome;
        bit           miss_no_match;
        bit           miss_parity;
        int           parity_index[$];
        translation_t hits[$];
        int           hit_index[$];
    endclass

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    class reference_model;

        version_t       history [BANKS][ENTRIES][$];
        bit             tree [BANKS][TREE_NODES];
        bit             tree_known [BANKS][TREE_NODES];
        bit             index_uncertain [BANKS];
        longint         uncertain_seen [BANKS];
        bit             lost [BANKS];
        bank_write_t    bank_writes [BANKS][$];

        walk_t          walks[$];
        page_key_t      orphans[$];
        orphan_refill_t late_orphans[$];
        longint         legit_first [page_key_t];
        longint         legit_last [page_key_t];

        install_record  records[$];
        reserve_window_t refill_windows[$];
        operation       operations[$];
        int             next_uid;
        int             next_record;
        int             next_operation;
        longint         next_order;
        operation       abandoned_invalidations[$];

        parity_event_t  parity_events[$];
        bit             parity_inexact;
        longint         parity_uncertain_cycle;

        int             installs;
        int             drops;

        logic [35:0]    trace_vpn;
        bit             tracing;

        function new();
            next_uid = 0;
            next_record = 0;
            next_operation = 0;
            next_order = 0;
            installs = 0;
            drops = 0;
            clear(0);
            tracing = $value$plusargs("trace_vpn=%h", trace_vpn);
        endfunction

        function automatic void trace(page_key_t key, string text);
            if (tracing && key.vpn == trace_vpn) begin
                note($sformatf("trace %s: %s", key_text(key), text));
            end
        endfunction

        // --------------------------------------------------------------------
        // Reset of the core domain
        // --------------------------------------------------------------------

        function void clear(longint now);
            version_t empty;
            if (now > 0) begin
                note("core reset: model cleared");
            end
            empty = '{default: 0};
            empty.written_lo = now - 4;
            empty.written_hi = now;
            empty.record = -1;
            empty.operation = -1;
            for (int b = 0; b < BANKS; b++) begin
                for (int i = 0; i < ENTRIES; i++) begin
                    if (now == 0) begin
                        history[b][i].delete();
                    end
                    empty.uid = ++next_uid;
                    history[b][i].push_back(empty);
                end
                for (int n = 0; n < TREE_NODES; n++) begin
                    tree[b][n] = 1'b0;
                    tree_known[b][n] = 1'b0;
                end
                index_uncertain[b] = 1'b0;
                lost[b] = 1'b0;
                uncertain_seen[b] = -1000;
                bank_writes[b].delete();
            end
            foreach (walks[w]) begin
                orphans.push_back(walks[w].key);
            end
            walks.delete();
            legit_first.delete();
            legit_last.delete();
            foreach (records[r]) begin
                if (records[r].removed > now) begin
                    records[r].removed = now;
                end
            end
            foreach (operations[o]) begin
                operations[o].open = 1'b0;
            end
            parity_events.delete();
            parity_inexact = 1'b0;
            parity_uncertain_cycle = -1;
        endfunction

        // --------------------------------------------------------------------
        // Small helpers
        // --------------------------------------------------------------------

        function automatic bit version_possible(int b, int i, int j, longint s);
            int last;
            last = history[b][i].size() - 1;
            if (j > 0 && !(s > history[b][i][j].written_lo)) begin
                return 1'b0;
            end
            if (j < last && !(s <= history[b][i][j+1].written_hi)) begin
                return 1'b0;
            end
            return 1'b1;
        endfunction

        function automatic bit version_possible_between(int b, int i, int j, longint lo, longint hi);
            int last;
            last = history[b][i].size() - 1;
            if (j > 0 && !(hi > history[b][i][j].written_lo)) begin
                return 1'b0;
            end
            if (j < last && !(lo <= history[b][i][j+1].written_hi)) begin
                return 1'b0;
            end
            return 1'b1;
        endfunction

        function automatic bit invalidation_matches(logic [1:0] kind, page_key_t key, version_t v);
            case (kind)
                INV_BY_VA:   return page_matches(v.key, v.size, v.global, key);
                INV_BY_ASID: return !v.global && v.key.asid == key.asid && v.key.vmid == key.vmid;
                INV_BY_VMID: return v.key.vmid == key.vmid;
                default:     return 1'b1;
            endcase
        endfunction

        function automatic bit record_matches(logic [1:0] kind, page_key_t key, install_record r);
            version_t v;
            v = '{default: 0};
            v.key = r.key;
            v.size = r.size;
            v.global = r.global;
            return invalidation_matches(kind, key, v);
        endfunction

        function automatic install_record find_record(int id);
            foreach (records[r]) begin
                if (records[r].id == id) begin
                    return records[r];
                end
            end
            return null;
        endfunction

        function automatic void mark_removed(int record_id, longint when);
            install_record r;
            if (record_id < 0) begin
                return;
            end
            r = find_record(record_id);
            if (r != null && r.removed > when) begin
                r.removed = when;
            end
        endfunction

        function automatic int find_version(int b, int i, int uid);
            foreach (history[b][i][j]) begin
                if (history[b][i][j].uid == uid) begin
                    return j;
                end
            end
            return -1;
        endfunction

        function automatic void append_version(int b, int i, version_t v);
            version_t old;
            old = history[b][i][$];
            if (old.valid && old.record >= 0 && old.record != v.record) begin
                mark_removed(old.record, v.written_lo);
            end
            v.uid = ++next_uid;
            history[b][i].push_back(v);
        endfunction

        function automatic void mark_uncertain(int b);
            index_uncertain[b] = 1'b1;
            uncertain_seen[b] = current_cycle;
        endfunction

        // --------------------------------------------------------------------
        // Pseudo-LRU tree
        // --------------------------------------------------------------------

        function automatic void tree_path(int index, output int nodes[5], output bit away[5]);
            int node;
            node = 0;
            for (int level = 0; level < 5; level++) begin
                bit right;
                right = index[4-level];
                nodes[level] = node;
                away[level] = !right;
                node = 2 * node + 1 + int'(right);
            end
        endfunction

        function automatic void tree_touch(int b, int index);
            int nodes[5];
            bit away[5];
            tree_path(index, nodes, away);
            for (int level = 0; level < 5; level++) begin
                tree[b][nodes[level]] = away[level];
                tree_known[b][nodes[level]] = 1'b1;
            end
        endfunction

        function automatic void tree_forget(int b, int index);
            int nodes[5];
            bit away[5];
            tree_path(index, nodes, away);
            for (int level = 0; level < 5; level++) begin
                tree_known[b][nodes[level]] = 1'b0;
            end
        endfunction

        // A hit in S3 cycle s updates the tree in s+1. A refill write that may
        // fall after that is already applied, so shared nodes become unknown.
        function automatic void tree_hit(int b, int index, longint s);
            int  nodes[5];
            bit  away[5];
            bit  shared[5];
            tree_path(index, nodes, away);
            shared = '{default: 0};
            foreach (bank_writes[b][w]) begin
                if (bank_writes[b][w].hi >= s + 1) begin
                    int other_nodes[5];
                    bit other_away[5];
                    tree_path(bank_writes[b][w].index, other_nodes, other_away);
                    for (int level = 0; level < 5; level++) begin
                        if (other_nodes[level] == nodes[level] && other_away[level] != away[level]) begin
                            shared[level] = 1'b1;
                        end
                    end
                    if (bank_writes[b][w].victim && !lost[b]) begin
                        lost[b] = 1'b1;
                    uncertain_seen[b] = current_cycle;
                        note($sformatf("bank %0d: victim choice overlaps a hit, bank checks relaxed", b));
                    end
                end
            end
            for (int level = 0; level < 5; level++) begin
                tree[b][nodes[level]] = away[level];
                tree_known[b][nodes[level]] = !shared[level];
            end
        endfunction

        // --------------------------------------------------------------------
        // Lookup
        // --------------------------------------------------------------------

        function automatic lookup_outcome evaluate(page_key_t key, longint s);
            lookup_outcome outcome;
            int  b;
            bit  relaxed;
            bit  reach;
            bit  all_skip;
            outcome = new();
            b = bank_of(key.vpn);
            relaxed = index_uncertain[b] || lost[b];
            reach = 1'b1;
            all_skip = 1'b1;
            for (int i = 0; i < ENTRIES && reach; i++) begin
                bit can_skip;
                can_skip = 1'b0;
                foreach (history[b][i][j]) begin
                    version_t v;
                    if (!lost[b] && !version_possible(b, i, j, s)) begin
                        continue;
                    end
                    v = history[b][i][j];
                    if (!v.valid || !page_matches(v.key, v.size, v.global, key)) begin
                        can_skip = 1'b1;
                        continue;
                    end
                    if (v.maybe || lost[b]) begin
                        can_skip = 1'b1;
                    end
                    if (!v.parity_bad || v.parity_maybe) begin
                        translation_t t;
                        t.size = v.size;
                        t.ppn = page_ppn(v.ppn, v.size, key.vpn);
                        t.attr = v.attr;
                        outcome.hits.push_back(t);
                        outcome.hit_index.push_back(i);
                    end
                    if (v.parity_bad || v.parity_maybe) begin
                        outcome.miss_parity = 1'b1;
                        outcome.parity_index.push_back(i);
                    end
                end
                if (relaxed) begin
                    all_skip &= can_skip;
                end else if (!can_skip) begin
                    reach = 1'b0;
                end
            end
            outcome.miss_no_match = relaxed ? (all_skip || lost[b]) : reach;
            return outcome;
        endfunction

        // Checks one lookup and applies what it shows. Returns "" when legal.
        function automatic string check_lookup(page_key_t key, longint s, bit hit,
                                               logic [35:0] ppn, logic [9:0] attr);
            lookup_outcome outcome;
            int  b;
            int  matched[$];
            string text;
            b = bank_of(key.vpn);
            outcome = evaluate(key, s);
            trace(key, $sformatf("lookup S3 %0d: hit %0b ppn %09h", s, hit, ppn));
            if (hit) begin
                foreach (outcome.hits[h]) begin
                    if (outcome.hits[h].ppn == ppn && outcome.hits[h].attr == attr) begin
                        matched.push_back(outcome.hit_index[h]);
                    end
                end
                if (matched.size() == 0) begin
                    text = $sformatf("hit for %s returns ppn %09h attr %03h, which no permissible entry holds",
                                     key_text(key), ppn, attr);
                    foreach (outcome.hits[h]) begin
                        text = {text, $sformatf(" [entry %0d: ppn %09h attr %03h]",
                                                outcome.hit_index[h], outcome.hits[h].ppn, outcome.hits[h].attr)};
                    end
                    if (outcome.hits.size() == 0) begin
                        text = {text, " [the page must miss]"};
                    end
                    return {text, describe(key)};
                end
                matched = matched.unique();
                if (matched.size() == 1) begin
                    tree_hit(b, matched[0], s);
                end else begin
                    foreach (matched[m]) begin
                        tree_forget(b, matched[m]);
                    end
                end
                return "";
            end

            if (!outcome.miss_no_match && !outcome.miss_parity) begin
                text = $sformatf("miss for %s where the page must hit", key_text(key));
                return {text, describe(key)};
            end
            if (outcome.miss_parity) begin
                if (!outcome.miss_no_match && outcome.parity_index.size() == 1) begin
                    parity_event_t e;
                    e.cycle = s + 1;
                    e.bank = b;
                    e.index = outcome.parity_index[0];
                    parity_events.push_back(e);
                end else begin
                    parity_inexact = 1'b1;
                    parity_uncertain_cycle = s + 1;
                end
            end
            if (!miss_blocked(key, s)) begin
                if (!legit_first.exists(key)) begin
                    legit_first[key] = s;
                end
                legit_last[key] = s;
                adopt_orphans(key, s);
            end
            return "";
        endfunction

        function automatic string version_text(version_t v);
            string text;
            text = $sformatf(" [%0d..%0d", v.written_lo, v.written_hi);
            if (v.valid) begin
                text = {text, " valid ", key_text(v.key), $sformatf(" size %0d G %0b ppn %09h attr %03h",
                                                                    v.size, v.global, v.ppn, v.attr)};
            end else begin
                text = {text, " invalid"};
            end
            if (v.maybe) begin
                text = {text, " (maybe)"};
            end
            if (v.parity_bad) begin
                text = {text, " bad parity"};
            end
            if (v.parity_maybe) begin
                text = {text, " (parity maybe)"};
            end
            return {text, "]"};
        endfunction

        // History of the entries that ever matched a page, for failure reports
        function automatic string describe(page_key_t key);
            string text;
            int b;
            b = bank_of(key.vpn);
            text = "";
            for (int i = 0; i < ENTRIES; i++) begin
                bit shown;
                shown = 1'b0;
                foreach (history[b][i][j]) begin
                    version_t v;
                    v = history[b][i][j];
                    if (v.valid && page_matches(v.key, v.size, v.global, key)) begin
                        shown = 1'b1;
                    end
                end
                if (!shown) begin
                    continue;
                end
                text = {text, $sformatf("; bank %0d entry %0d:", b, i)};
                foreach (history[b][i][j]) begin
                    text = {text, version_text(history[b][i][j])};
                end
            end
            return text;
        endfunction

        // --------------------------------------------------------------------
        // Misses and walks
        // --------------------------------------------------------------------

        // A refill whose walk was lost to a core reset is installed when a
        // miss of its page has a sent queue entry by the time of its write.
        function automatic void adopt_orphans(page_key_t key, longint s);
            foreach (late_orphans[o]) begin
                if (late_orphans[o].key == key && late_orphans[o].accepted + REFILL_LATEST > s) begin
                    walk_t walk;
                    walk.key = key;
                    walk.presented = NEVER;
                    walk.transferred = NEVER;
                    walk.origin_first = s;
                    walk.origin_last = s;
                    trace(key, "refill of a walk lost to a core reset may match this miss");
                    install(key, late_orphans[o].size, late_orphans[o].ppn, late_orphans[o].attr,
                            late_orphans[o].accepted, walk, 1'b1);
                end
            end
            late_orphans = late_orphans.find(x) with (x.key != key);
        endfunction

        // A covering refill accepted at least MISS_GRACE cycles before the
        // lookup's S3 drops the miss until it is written, also while it waits
        // behind other maintenance. Only an invalidation that may come first
        // can make it stale, so the check is skipped once such an
        // invalidation may have been performed. Misses after the latest
        // write cycle are left alone, since an eviction the model cannot
        // place may have removed the entry by then.
        function automatic bit miss_blocked(page_key_t key, longint s);
            for (int r = records.size() - 1; r >= 0; r--) begin
                install_record rec;
                rec = records[r];
                if (rec.accepted < s - 2 * REFILL_LATEST) begin
                    break;
                end
                if (!rec.definite || rec.accepted + MISS_GRACE > s || rec.removed <= s) begin
                    continue;
                end
                if (!page_matches(rec.key, rec.size, rec.global, key)) begin
                    continue;
                end
                if (s <= rec.written_hi && !stale_possible(rec, s)) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        // An invalidation begun by cycle s and not over before the refill's
        // acceptance. A command cut short by a fabric reset may still be
        // performed after its transfer ended.
        function automatic bit stale_possible(install_record rec, longint s);
            foreach (operations[o]) begin
                if (operations[o].kind == OP_INVALIDATE && operations[o].lo <= s
                    && (operations[o].open || operations[o].hi >= rec.accepted)) begin
                    return 1'b1;
                end
            end
            foreach (abandoned_invalidations[o]) begin
                if (abandoned_invalidations[o].lo <= s
                    && abandoned_invalidations[o].hi + 2 * REFILL_LATEST >= rec.accepted) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function automatic string walk_presented(page_key_t key, longint now, output walk_t walk);
            trace(key, "walk presented");
            walk.key = key;
            walk.presented = now;
            walk.transferred = NEVER;
            foreach (walks[w]) begin
                if (walks[w].key == key) begin
                    return $sformatf("second walk for %s while the walk sent in cycle %0d is outstanding",
                                     key_text(key), walks[w].transferred);
                end
            end
            if (!legit_last.exists(key)) begin
                return $sformatf("walk for %s with no missed lookup that may raise it", key_text(key));
            end
            walk.origin_first = legit_first[key];
            walk.origin_last = legit_last[key];
            legit_first.delete(key);
            legit_last.delete(key);
            return "";
        endfunction

        function automatic void walk_transferred(walk_t walk, longint now);
            walk.transferred = now;
            walks.push_back(walk);
        endfunction

        function automatic int outstanding_walks();
            return walks.size();
        endfunction

        // 1: certainly stale, 0: certainly fresh, 2: either
        function automatic int stale_by(walk_t walk, operation op);
            if (walk.presented < op.lo || walk.origin_last + 2 < op.lo) begin
                return 1;
            end
            if (walk.origin_first > op.hi) begin
                return 0;
            end
            return 2;
        endfunction

        // --------------------------------------------------------------------
        // Refill
        // --------------------------------------------------------------------

        function automatic int choose_index(int b, page_key_t key, longint now, output bit victim);
            bit maybe_before;
            victim = 1'b0;
            for (int i = 0; i < ENTRIES; i++) begin
                version_t v;
                v = history[b][i][$];
                if (v.valid && page_matches(v.key, v.size, v.global, key)) begin
                    if (v.maybe) begin
                        mark_uncertain(b);
                    end
                    return i;
                end
            end
            maybe_before = 1'b0;
            for (int i = 0; i < ENTRIES; i++) begin
                version_t v;
                v = history[b][i][$];
                if (!v.valid) begin
                    if (maybe_before) begin
                        mark_uncertain(b);
                    end
                    return i;
                end
                if (v.maybe) begin
                    maybe_before = 1'b1;
                end
            end
            begin
                int  node;
                bit  certain;
                certain = !maybe_before;
                node = 0;
                for (int level = 0; level < 5; level++) begin
                    if (!tree_known[b][node]) begin
                        certain = 1'b0;
                    end
                    node = 2 * node + 1 + int'(tree[b][node]);
                end
                victim = 1'b1;
                if (!certain && !lost[b]) begin
                    lost[b] = 1'b1;
                    uncertain_seen[b] = current_cycle;
                    note($sformatf("bank %0d: pseudo-LRU victim not known, bank checks relaxed", b));
                end
                return node - TREE_NODES;
            end
        endfunction

        function automatic void refill(page_key_t key, logic [1:0] size, logic [35:0] ppn,
                                       logic [9:0] attr, longint now);
            install_record rec;
            walk_t walk;
            int    position;
            bit    maybe;
            version_t v;

            begin
                reserve_window_t window;
                window.lo = now + REFILL_EARLIEST;
                window.hi = now + REFILL_LATEST;
                window.banks = size == SIZE_4K ? 4'b0001 << bank_of(key.vpn) : 4'b1111;
                refill_windows.push_back(window);
            end
            trace(key, $sformatf("refill accepted: size %0d ppn %09h attr %03h", size, ppn, attr));

            position = -1;
            foreach (walks[w]) begin
                if (walks[w].key == key && position < 0) begin
                    position = w;
                end
            end
            if (position < 0) begin
                foreach (orphans[o]) begin
                    if (orphans[o] == key) begin
                        orphans.delete(o);
                        // A miss of the page after the reset may already have
                        // a sent queue entry that this refill matches.
                        if (size != SIZE_RESERVED && legit_last.exists(key)) begin
                            walk.key = key;
                            walk.presented = NEVER;
                            walk.transferred = NEVER;
                            walk.origin_first = legit_first[key];
                            walk.origin_last = legit_last[key];
                            trace(key, "refill of a walk lost to a core reset may match a new miss");
                            install(key, size, ppn, attr, now, walk, 1'b1);
                        end else begin
                            orphan_refill_t late;
                            late.key = key;
                            late.size = size;
                            late.ppn = ppn;
                            late.attr = attr;
                            late.accepted = now;
                            late_orphans.push_back(late);
                            trace(key, "refill dropped: walk lost to a core reset");
                            drops++;
                        end
                        return;
                    end
                end
                fail($sformatf("refill for %s answers no walk (bench L2 model)", key_text(key)));
                return;
            end
            walk = walks[position];
            walks.delete(position);

            // misses seen just before the entry is freed may still raise a walk
            if (legit_last.exists(key)) begin
                if (legit_last[key] < now - 4) begin
                    legit_first.delete(key);
                    legit_last.delete(key);
                end else if (legit_first[key] < now - 4) begin
                    legit_first[key] = now - 4;
                end
            end

            if (size == SIZE_RESERVED) begin
                drops++;
                return;
            end

            // invalidations completed before the acceptance
            maybe = 1'b0;
            foreach (operations[o]) begin
                operation op;
                op = operations[o];
                if (op.kind != OP_INVALIDATE || op.open || op.hi >= now) begin
                    continue;
                end
                if (op.hi < walk.origin_first - 2) begin
                    continue;
                end
                case (stale_by(walk, op))
                    1: begin
                        trace(key, $sformatf("refill dropped: walk stale by invalidation %0d", op.id));
                        drops++;
                        return;
                    end
                    2: maybe = 1'b1;
                    default: ;
                endcase
            end

            foreach (abandoned_invalidations[o]) begin
                if (abandoned_invalidations[o].hi >= walk.origin_first - 2) begin
                    maybe = 1'b1;
                end
            end

            // an invalidation in progress may be performed after the write
            foreach (operations[o]) begin
                if (operations[o].kind == OP_INVALIDATE && operations[o].open) begin
                    maybe = 1'b1;
                end
            end

            install(key, size, ppn, attr, now, walk, maybe);
        endfunction

        function automatic void install(page_key_t key, logic [1:0] size, logic [35:0] ppn,
                                        logic [9:0] attr, longint now, walk_t walk, bit maybe);
            install_record rec;
            version_t v;

            rec = new();
            rec.id = next_record++;
            rec.key = key;
            rec.size = size;
            rec.global = attr[ATTR_G];
            rec.accepted = now;
            rec.written_lo = now + REFILL_EARLIEST;
            rec.written_hi = now + REFILL_LATEST;
            rec.removed = NEVER;
            rec.definite = !maybe;
            rec.walk = walk;
            rec.order = ++next_order;
            for (int b = 0; b < BANKS; b++) begin
                rec.uid[b] = 0;
                rec.index[b] = -1;
            end
            records.push_back(rec);
            installs++;

            v = '{default: 0};
            v.valid = 1'b1;
            v.maybe = maybe;
            v.key = key;
            v.size = size;
            v.global = attr[ATTR_G];
            v.ppn = ppn;
            v.attr = attr;
            v.written_lo = rec.written_lo;
            v.written_hi = rec.written_hi;
            v.record = rec.id;
            v.operation = -1;
            for (int b = 0; b < BANKS; b++) begin
                int index;
                bit victim;
                bank_write_t w;
                if (size == SIZE_4K && b != bank_of(key.vpn)) begin
                    continue;
                end
                index = choose_index(b, key, now, victim);
                append_version(b, index, v);
                trace(key, $sformatf("installed in bank %0d entry %0d, window %0d to %0d, maybe %0b",
                                     b, index, v.written_lo, v.written_hi, maybe));
                rec.uid[b] = next_uid;
                rec.index[b] = index;
                tree_touch(b, index);
                w.lo = rec.written_lo;
                w.hi = rec.written_hi;
                w.index = index;
                w.victim = victim;
                bank_writes[b].push_back(w);
            end
        endfunction

        // --------------------------------------------------------------------
        // AHB-Lite commands
        // --------------------------------------------------------------------

        function automatic operation begin_invalidate(logic [1:0] kind, page_key_t key, longint lo);
            operation op;
            op = new();
            op.id = next_operation++;
            op.kind = OP_INVALIDATE;
            op.order = ++next_order;
            op.inv_kind = kind;
            op.key = key;
            op.lo = lo;
            op.hi = NEVER;
            op.open = 1'b1;
            for (int b = 0; b < BANKS; b++) begin
                for (int i = 0; i < ENTRIES; i++) begin
                    version_t v;
                    v = history[b][i][$];
                    if (v.valid && invalidation_matches(kind, key, v)) begin
                        trace(v.key, $sformatf("invalidation %0d clears bank %0d entry %0d from cycle %0d", op.id, b, i, lo));
                        mark_removed(v.record, lo);
                        v.valid = 1'b0;
                        v.maybe = 1'b0;
                        v.record = -1;
                        v.operation = op.id;
                        v.written_lo = lo;
                        v.written_hi = NEVER;
                        append_version(b, i, v);
                        op.uids.push_back(next_uid);
                    end
                end
            end
            operations.push_back(op);
            return op;
        endfunction

        function automatic operation begin_entry_read(int bank, int index, bit inject, longint lo);
            operation op;
            op = new();
            op.id = next_operation++;
            op.kind = OP_ENTRY_READ;
            op.order = ++next_order;
            op.bank = bank;
            op.index = index;
            op.inject = inject;
            op.lo = lo;
            op.hi = NEVER;
            op.open = 1'b1;
            if (inject) begin
                version_t v;
                // where placement is uncertain, the entry hit may hold another page
                if (index_uncertain[bank] && !lost[bank]) begin
                    lost[bank] = 1'b1;
                    uncertain_seen[bank] = current_cycle;
                    parity_inexact = 1'b1;
                    parity_uncertain_cycle = lo;
                    note($sformatf("bank %0d: parity injected at an entry of unknown content, bank checks relaxed", bank));
                end
                v = history[bank][index][$];
                v.parity_maybe = lost[bank];
                mark_removed(v.record, lo);
                v.parity_bad = !v.parity_bad;
                v.operation = op.id;
                v.written_lo = lo;
                v.written_hi = NEVER;
                history[bank][index].push_back(v);
                history[bank][index][$].uid = ++next_uid;
                op.uids.push_back(next_uid);
            end
            operations.push_back(op);
            return op;
        endfunction

        function automatic operation begin_log(bit clear_log, longint lo);
            operation op;
            op = new();
            op.id = next_operation++;
            op.kind = clear_log ? OP_LOG_CLEAR : OP_LOG_READ;
            op.order = ++next_order;
            op.lo = lo;
            op.hi = NEVER;
            op.open = 1'b1;
            operations.push_back(op);
            return op;
        endfunction

        function automatic void set_version_hi(operation op, longint hi);
            foreach (op.uids[u]) begin
                for (int b = 0; b < BANKS; b++) begin
                    for (int i = 0; i < ENTRIES; i++) begin
                        int j;
                        j = find_version(b, i, op.uids[u]);
                        if (j >= 0) begin
                            history[b][i][j].written_hi = hi;
                        end
                    end
                end
            end
        endfunction

        // The command has completed (or ended in ERROR) by cycle hi
        function automatic void end_operation(operation op, longint hi);
            op.hi = hi;
            op.open = 1'b0;
            set_version_hi(op, hi);
            case (op.kind)
                OP_INVALIDATE: settle_invalidation(op);
                OP_ENTRY_READ: if (op.inject) settle_injection(op);
                OP_LOG_CLEAR: begin
                    parity_inexact = parity_uncertain_cycle >= op.lo;
                    foreach (parity_events[e]) begin
                        if (parity_events[e].cycle >= op.lo && parity_events[e].cycle <= op.hi) begin
                            parity_inexact = 1'b1;
                        end
                    end
                    parity_events = parity_events.find(e) with (e.cycle > op.hi);
                end
                default: ;
            endcase
        endfunction

        // A command cut short by a fabric reset may have been performed or not
        function automatic void abandon_operation(operation op, longint hi);
            op.hi = hi;
            op.open = 1'b0;
            set_version_hi(op, hi);
            foreach (op.uids[u]) begin
                for (int b = 0; b < BANKS; b++) begin
                    for (int i = 0; i < ENTRIES; i++) begin
                        int j;
                        j = find_version(b, i, op.uids[u]);
                        if (j > 0) begin
                            version_t earlier;
                            earlier = history[b][i][j-1];
                            if (op.kind == OP_ENTRY_READ) begin
                                history[b][i][j].parity_maybe = 1'b1;
                            end else if (earlier.valid) begin
                                earlier.maybe = 1'b1;
                                earlier.uid = history[b][i][j].uid;
                                earlier.written_lo = history[b][i][j].written_lo;
                                earlier.written_hi = history[b][i][j].written_hi;
                                earlier.operation = op.id;
                                history[b][i][j] = earlier;
                            end
                            mark_uncertain(b);
                        end
                    end
                end
            end
            if (op.kind == OP_INVALIDATE) begin
                foreach (records[r]) begin
                    if (records[r].written_hi > op.lo) begin
                        records[r].definite = 1'b0;
                        for (int b = 0; b < BANKS; b++) begin
                            int j;
                            if (records[r].uid[b] == 0) begin
                                continue;
                            end
                            j = find_version(b, records[r].index[b], records[r].uid[b]);
                            if (j >= 0) begin
                                history[b][records[r].index[b]][j].maybe = 1'b1;
                                mark_uncertain(b);
                            end
                        end
                    end
                end
                // a walk may now be stale or not
                op.kind = OP_LOG_READ;
                abandoned_invalidations.push_back(op);
            end
            if (op.kind == OP_LOG_CLEAR) begin
                parity_inexact = 1'b1;
            end
        endfunction

        // A refill that is not installed leaves its entry as it was
        function automatic void revert_version(int b, int i, int j, install_record rec);
            version_t v;
            if (j == 0) begin
                history[b][i][j].maybe = 1'b1;
                mark_uncertain(b);
                return;
            end
            v = history[b][i][j-1];
            v.uid = history[b][i][j].uid;
            v.written_lo = history[b][i][j].written_lo;
            v.written_hi = history[b][i][j].written_hi;
            v.operation = history[b][i][j].operation;
            history[b][i][j] = v;
            rec.removed = rec.written_lo;
            rec.definite = 1'b0;
            trace(rec.key, $sformatf("refill not installed in bank %0d entry %0d", b, i));
        endfunction

        // Refills whose write may fall on either side of the invalidation
        function automatic void settle_invalidation(operation op);
            foreach (records[r]) begin
                install_record rec;
                bit matched;
                bit during;
                bit overlap;
                int stale;
                rec = records[r];
                during = rec.order > op.order;
                overlap = rec.written_lo < op.hi && rec.written_hi > op.lo;
                if (!overlap && !during) begin
                    continue;
                end
                matched = record_matches(op.inv_kind, op.key, rec);
                stale = stale_by(rec.walk, op);
                for (int b = 0; b < BANKS; b++) begin
                    int i;
                    int j;
                    if (rec.uid[b] == 0) begin
                        continue;
                    end
                    i = rec.index[b];
                    j = find_version(b, i, rec.uid[b]);
                    if (j < 0) begin
                        continue;
                    end
                    if (during && rec.written_lo >= op.hi) begin
                        // certainly after the invalidation
                        if (stale == 1) begin
                            revert_version(b, i, j, rec);
                        end else if (stale == 2) begin
                            history[b][i][j].maybe = 1'b1;
                            rec.definite = 1'b0;
                            mark_uncertain(b);
                        end
                    end else if (!during) begin
                        // model order: refill, then invalidation
                        if (matched) begin
                            if (stale != 1 && j + 1 < history[b][i].size()
                                && history[b][i][j+1].operation == op.id) begin
                                version_t v;
                                v = history[b][i][j];
                                history[b][i][j+1].valid = 1'b1;
                                history[b][i][j+1].maybe = 1'b1;
                                history[b][i][j+1].key = v.key;
                                history[b][i][j+1].size = v.size;
                                history[b][i][j+1].global = v.global;
                                history[b][i][j+1].ppn = v.ppn;
                                history[b][i][j+1].attr = v.attr;
                                history[b][i][j+1].parity_bad = v.parity_bad;
                                history[b][i][j+1].parity_maybe = v.parity_maybe;
                                history[b][i][j+1].record = v.record;
                                mark_uncertain(b);
                            end
                        end else if (stale != 0) begin
                            history[b][i][j].maybe = 1'b1;
                            rec.definite = 1'b0;
                            mark_uncertain(b);
                        end
                    end else begin
                        // model order: invalidation, then refill
                        if (matched && stale == 1) begin
                            revert_version(b, i, j, rec);
                            if (history[b][i][j].valid) begin
                                history[b][i][j].maybe = 1'b1;
                            end
                            mark_uncertain(b);
                        end else if (matched || stale != 0) begin
                            history[b][i][j].maybe = 1'b1;
                            rec.definite = 1'b0;
                            mark_uncertain(b);
                        end
                    end
                end
            end
            relax_check();
        endfunction

        function automatic void settle_injection(operation op);
            int b;
            int i;
            int k;
            b = op.bank;
            i = op.index;
            if (op.uids.size() == 0) begin
                return;
            end
            k = find_version(b, i, op.uids[0]);
            if (k < 0) begin
                return;
            end
            foreach (history[b][i][j]) begin
                if (history[b][i][j].record >= 0 && history[b][i][j].operation < 0
                    && history[b][i][j].written_lo < op.hi && history[b][i][j].written_hi > op.lo) begin
                    if (j < k) begin
                        history[b][i][k].parity_maybe = 1'b1;
                    end else if (j > k) begin
                        history[b][i][j].parity_maybe = 1'b1;
                    end
                end
            end
        endfunction

        // Relaxed checks end once every entry of a bank is known to be empty
        function automatic void relax_check();
            for (int b = 0; b < BANKS; b++) begin
                bit empty;
                empty = 1'b1;
                for (int i = 0; i < ENTRIES; i++) begin
                    if (history[b][i][$].valid) begin
                        empty = 1'b0;
                    end
                end
                if (empty && (index_uncertain[b] || lost[b])) begin
                    index_uncertain[b] = 1'b0;
                    lost[b] = 1'b0;
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Entry read result
        // --------------------------------------------------------------------

        function automatic string check_entry_read(operation op, entry_image_t image);
            int b;
            int i;
            string text;
            b = op.bank;
            i = op.index;
            if (lost[b] || index_uncertain[b] || uncertain_seen[b] + 2 * REFILL_LATEST >= op.lo) begin
                note($sformatf("entry read of bank %0d index %0d not checked (bank placement uncertain)", b, i));
                return "";
            end
            foreach (history[b][i][j]) begin
                version_t v;
                logic [35:0] mask;
                bit parity;
                if (history[b][i][j].operation == op.id) begin
                    continue;
                end
                if (!version_possible_between(b, i, j, op.lo, op.hi)) begin
                    continue;
                end
                v = history[b][i][j];
                if ((!v.valid || v.maybe) && !image.tag_valid) begin
                    return "";
                end
                if (!v.valid || !image.tag_valid) begin
                    continue;
                end
                mask = compare_mask(v.size);
                parity = tag_parity(image.vpn, image.asid, image.vmid, image.size, image.global);
                if (image.vpn != v.key.vpn) continue;
                if (image.asid != v.key.asid || image.vmid != v.key.vmid) continue;
                if (image.size != v.size || image.global != v.global) continue;
                if (((image.ppn ^ v.ppn) & mask) != 0) continue;
                if ((image.ppn & ~mask) != (v.ppn & ~mask) && (image.ppn & ~mask) != 0) continue;
                if (image.attr != v.attr) continue;
                if (!v.parity_maybe && image.parity != (parity ^ v.parity_bad)) continue;
                return "";
            end
            text = $sformatf("entry read bank %0d index %0d returned valid %0b vpn %09h asid %04h vmid %02h size %0d G %0b parity %0b ppn %09h attr %03h; expected",
                             b, i, image.tag_valid, image.vpn, image.asid, image.vmid, image.size,
                             image.global, image.parity, image.ppn, image.attr);
            foreach (history[b][i][j]) begin
                version_t v;
                if (history[b][i][j].operation == op.id || !version_possible_between(b, i, j, op.lo, op.hi)) begin
                    continue;
                end
                text = {text, version_text(history[b][i][j])};
            end
            return text;
        endfunction

        // A read of an entry that must hold a 2 MB or 1 GB page, judged
        // against that single version. The entry holds the refill's whole
        // VPN. The refill's PPN bits below the page size are ignored, so they
        // may read as written or as 0.
        function automatic string check_large_entry(operation op, page_key_t key, entry_image_t image);
            int          b;
            int          i;
            int          found;
            version_t    v;
            logic [35:0] mask;
            bit          parity;
            string       wrong;
            b = op.bank;
            i = op.index;
            if (lost[b] || index_uncertain[b]) begin
                return $sformatf("large-page entry read of bank %0d index %0d cannot be judged: bank placement uncertain",
                                 b, i);
            end
            found = -1;
            foreach (history[b][i][j]) begin
                if (history[b][i][j].operation == op.id || !version_possible_between(b, i, j, op.lo, op.hi)) begin
                    continue;
                end
                if (found >= 0) begin
                    return $sformatf("large-page entry read of bank %0d index %0d cannot be judged: the entry changes during the read",
                                     b, i);
                end
                found = j;
            end
            if (found < 0) begin
                return $sformatf("large-page entry read of bank %0d index %0d cannot be judged: no version of the entry fits the read",
                                 b, i);
            end
            v = history[b][i][found];
            if (!v.valid || v.maybe || v.size == SIZE_4K || !page_matches(v.key, v.size, v.global, key)) begin
                return $sformatf("large-page entry read of bank %0d index %0d: the model does not hold %s there",
                                 b, i, key_text(key));
            end

            mask = compare_mask(v.size);
            parity = tag_parity(image.vpn, image.asid, image.vmid, image.size, image.global) ^ v.parity_bad;
            wrong = "";
            if (!image.tag_valid) begin
                wrong = {wrong, " valid 0"};
            end
            if (image.size != v.size) begin
                wrong = {wrong, $sformatf(" size %0d (expected %0d)", image.size, v.size)};
            end
            if (((image.ppn ^ v.ppn) & mask) != 0) begin
                wrong = {wrong, $sformatf(" masked ppn %09h (expected %09h)", image.ppn & mask, v.ppn & mask)};
            end
            if ((image.ppn & ~mask) != 0 && (image.ppn & ~mask) != (v.ppn & ~mask)) begin
                wrong = {wrong, $sformatf(" ppn low bits %05h (written %05h)", image.ppn & ~mask, v.ppn & ~mask)};
            end
            if (((image.vpn ^ v.key.vpn) & mask) != 0) begin
                wrong = {wrong, $sformatf(" masked vpn %09h (expected %09h)", image.vpn & mask, v.key.vpn & mask)};
            end
            if ((image.vpn & ~mask) != (v.key.vpn & ~mask)) begin
                wrong = {wrong, $sformatf(" vpn low bits %05h (written %05h)", image.vpn & ~mask, v.key.vpn & ~mask)};
            end
            if (image.asid != v.key.asid || image.vmid != v.key.vmid) begin
                wrong = {wrong, $sformatf(" asid %04h vmid %02h", image.asid, image.vmid)};
            end
            if (image.global != v.global) begin
                wrong = {wrong, $sformatf(" G %0b", image.global)};
            end
            if (image.attr != v.attr) begin
                wrong = {wrong, $sformatf(" attr %03h (expected %03h)", image.attr, v.attr)};
            end
            if (!v.parity_maybe && image.parity != parity) begin
                wrong = {wrong, $sformatf(" parity %0b", image.parity)};
            end
            if (wrong != "") begin
                return $sformatf("large-page entry read of bank %0d index %0d (%s, %s):%s",
                                 b, i, key_text(key), pick(v.size == SIZE_2M, "2 MB", "1 GB"), wrong);
            end
            return "";
        endfunction

        // --------------------------------------------------------------------
        // Parity log
        // --------------------------------------------------------------------

        function automatic int log_count(longint last_cycle);
            longint last;
            int     count;
            last = -1;
            count = 0;
            foreach (parity_events[e]) begin
                if (parity_events[e].cycle <= last_cycle && parity_events[e].cycle != last) begin
                    count++;
                    last = parity_events[e].cycle;
                end
            end
            return count > 255 ? 255 : count;
        endfunction

        function automatic string check_parity_log(operation op, logic [31:0] value);
            int low;
            int high;
            int count;
            if ((value & 32'h7f00_ff80) != 0) begin
                return $sformatf("PARITY_LOG %08h has unused bits set", value);
            end
            if (parity_inexact) begin
                return "";
            end
            low = log_count(op.lo - 1);
            high = log_count(op.hi);
            count = int'(value[23:16]);
            if (count < low || count > high) begin
                return $sformatf("PARITY_LOG count %0d, expected %0d to %0d", count, low, high);
            end
            if (value[31] != (count != 0)) begin
                return $sformatf("PARITY_LOG error-seen bit %0b with count %0d", value[31], count);
            end
            if (count == 0 && value != 0) begin
                return $sformatf("PARITY_LOG %08h with no error since the last clear or core reset", value);
            end
            if (count != 0) begin
                parity_event_t first;
                first = parity_events[0];
                foreach (parity_events[e]) begin
                    if (parity_events[e].cycle == first.cycle && parity_events[e].bank < first.bank) begin
                        first = parity_events[e];
                    end
                end
                if (value[6:5] != first.bank[1:0] || value[4:0] != first.index[4:0]) begin
                    return $sformatf("PARITY_LOG holds bank %0d index %0d, expected bank %0d index %0d",
                                     value[6:5], value[4:0], first.bank, first.index);
                end
            end
            return "";
        endfunction

        // --------------------------------------------------------------------
        // Maintenance that may have taken a bank's slots in a cycle
        // --------------------------------------------------------------------

        // A refill takes both slots of its banks, an invalidation slot 0 of
        // every bank and an entry read slot 0 of its bank.
        function automatic bit slots_reserved(int b, longint s3, int slots);
            for (int r = refill_windows.size() - 1; r >= 0; r--) begin
                if (refill_windows[r].hi < s3 - 2 * REFILL_LATEST) begin
                    break;
                end
                if (slots == 0 && refill_windows[r].banks[b]
                    && s3 >= refill_windows[r].lo - 1 && s3 <= refill_windows[r].hi + 1) begin
                    return 1'b1;
                end
            end
            foreach (operations[o]) begin
                operation op;
                op = operations[o];
                if (s3 < op.lo - 1 || s3 > op.hi + 1) begin
                    continue;
                end
                if (slots == 1 && (op.kind == OP_INVALIDATE || (op.kind == OP_ENTRY_READ && op.bank == b))) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        // --------------------------------------------------------------------
        // Queries for directed cases
        // --------------------------------------------------------------------

        function automatic int index_of(int b, page_key_t key);
            for (int i = 0; i < ENTRIES; i++) begin
                version_t v;
                v = history[b][i][$];
                if (v.valid && page_matches(v.key, v.size, v.global, key)) begin
                    return i;
                end
            end
            return -1;
        endfunction

        // --------------------------------------------------------------------
        // Housekeeping
        // --------------------------------------------------------------------

        function automatic void prune(longint now);
            for (int b = 0; b < BANKS; b++) begin
                if (lost[b]) begin
                    continue;
                end
                for (int i = 0; i < ENTRIES; i++) begin
                    while (history[b][i].size() > 1 && history[b][i][1].written_hi < now - HISTORY_KEEP) begin
                        void'(history[b][i].pop_front());
                    end
                end
                while (bank_writes[b].size() > 0 && bank_writes[b][0].hi < now - 16) begin
                    void'(bank_writes[b].pop_front());
                end
            end
            while (refill_windows.size() > 0 && refill_windows[0].hi < now - HISTORY_KEEP) begin
                void'(refill_windows.pop_front());
            end
            late_orphans = late_orphans.find(x) with (x.accepted > now - 100);
            while (records.size() > RECORD_KEEP) begin
                void'(records.pop_front());
            end
            while (operations.size() > 0 && !operations[0].open && operations[0].hi < now - HISTORY_KEEP) begin
                void'(operations.pop_front());
            end
        endfunction

    endclass

endpackage
