// ============================================================================
// dtlb_l2_model.sv  L2 TLB with a bench-controlled page table
// ============================================================================

module dtlb_l2_model
    import dtlb_bench_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         miss_valid,
    output logic         miss_ready,
    input  logic [35:0]  miss_vpn,
    input  logic [15:0]  miss_asid,
    input  logic [7:0]   miss_vmid,
    output logic         refill_valid,
    input  logic         refill_ready,
    output logic [35:0]  refill_vpn,
    output logic [15:0]  refill_asid,
    output logic [7:0]   refill_vmid,
    output logic [1:0]   refill_size,
    output logic [35:0]  refill_ppn,
    output logic [9:0]   refill_attr
);

    // ------------------------------------------------------------------------
    // Page table
    // ------------------------------------------------------------------------

    typedef struct {
        page_key_t   base;
        logic [1:0]  size;
        bit          global;
        int          generation;
        bit          fixed;
        logic [35:0] ppn;
    } region_t;

    typedef struct {
        page_key_t   key;
        logic [1:0]  size;
        logic [35:0] ppn;
        logic [9:0]  attr;
        longint      due;
        longint      walked;
    } walk_t;

    typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HELD} ready_mode_t;

    region_t      regions[$];
    int           generation;
    bit           full_access;
    walk_t        walks[$];
    page_key_t    held[$];
    page_key_t    reserved_size[$];
    logic [9:0]   attr_override [page_key_t];
    int           delay_min;
    int           delay_max;
    bit           out_of_order;
    ready_mode_t  ready_mode;
    int unsigned  seed;
    longint       now;
    bit           offering;
    bit           taken;
    bit           reset_held;
    bit           started;

    initial begin
        miss_ready = 1'b0;
        refill_valid = 1'b0;
        refill_vpn = '0;
        refill_asid = '0;
        refill_vmid = '0;
        refill_size = '0;
        refill_ppn = '0;
        refill_attr = '0;
        generation = 0;
        full_access = 1'b1;
        delay_min = 4;
        delay_max = 12;
        out_of_order = 1'b1;
        ready_mode = READY_ALWAYS;
        seed = 7;
        now = 0;
        offering = 1'b0;
        taken = 1'b0;
        reset_held = 1'b0;
        started = 1'b0;
    end

    function automatic int unsigned next_random();
        seed = seed * 1664525 + 1013904223;
        return seed;
    endfunction

    function automatic void add_region(page_key_t base, logic [1:0] size, bit global);
        region_t region;
        region.base = base;
        region.base.vpn = base.vpn & compare_mask(size);
        region.size = size;
        region.global = global;
        region.generation = 0;
        region.fixed = 1'b0;
        region.ppn = '0;
        regions.push_back(region);
    endfunction

    // A region whose walks return one PPN as given, low bits included
    function automatic void add_fixed_region(page_key_t base, logic [1:0] size, bit global, logic [35:0] ppn);
        add_region(base, size, global);
        regions[$].fixed = 1'b1;
        regions[$].ppn = ppn;
    endfunction

    function automatic void clear_regions();
        regions.delete();
    endfunction

    // Every later walk of the page returns a new translation
    function automatic void remap(page_key_t key);
        foreach (regions[r]) begin
            if (page_matches(regions[r].base, regions[r].size, regions[r].global, key)) begin
                regions[r].generation++;
                return;
            end
        end
        generation++;
    endfunction

    function automatic logic [9:0] attributes(logic [63:0] hash, bit global);
        logic [9:0] attr;
        attr = hash[9:0];
        if (full_access) begin
            attr[ATTR_R] = 1'b1;
            attr[ATTR_W] = 1'b1;
            attr[ATTR_U] = 1'b1;
        end
        attr[ATTR_G] = global;
        return attr;
    endfunction

    function automatic walk_t translate(page_key_t key);
        walk_t walk;
        logic [63:0] hash;
        walk.key = key;
        foreach (regions[r]) begin
            if (page_matches(regions[r].base, regions[r].size, regions[r].global, key)) begin
                hash = mix({regions[r].base.vpn, 12'd0, 16'(regions[r].generation)}
                           ^ {regions[r].global ? 16'd0 : key.asid, key.vmid, 40'd0});
                walk.size = regions[r].size;
                // low bits of a large page are not read, so they carry noise
                walk.ppn = hash[51:16] ^ (36'(next_random()) & ~compare_mask(regions[r].size));
                if (regions[r].fixed) begin
                    walk.ppn = regions[r].ppn;
                end
                walk.attr = attributes(mix(hash), regions[r].global);
                return walk;
            end
        end
        hash = mix({key.vpn, key.asid, key.vmid, 4'd0} ^ {32'(generation), 32'd0});
        walk.size = SIZE_4K;
        walk.ppn = hash[51:16];
        walk.attr = attributes(mix(hash), 1'b0);
        if (attr_override.exists(key)) begin
            walk.attr = attr_override[key];
        end
        return walk;
    endfunction

    // Refill content a lookup of the page must see now
    function automatic translation_t expected(page_key_t key);
        walk_t walk;
        translation_t t;
        walk = translate(key);
        t.size = walk.size;
        t.ppn = page_ppn(walk.ppn, walk.size, key.vpn);
        t.attr = walk.attr;
        return t;
    endfunction

    function automatic void hold(page_key_t key);
        held.push_back(key);
    endfunction

    function automatic void release_all();
        held.delete();
    endfunction

    function automatic void release_page(page_key_t key);
        held = held.find(h) with (h != key);
    endfunction

    function automatic bit is_held(page_key_t key);
        foreach (held[h]) begin
            if (held[h] == key) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic int pending_walks();
        return walks.size() + int'(offering);
    endfunction

    // ------------------------------------------------------------------------
    // Miss and refill ports
    // ------------------------------------------------------------------------

    // Misses are taken only from the end of the first core reset on, since
    // the miss_ outputs hold power-up values until that reset has acted.
    always @(posedge core_clk) begin
        now++;
        if (!core_rst_n) begin
            reset_held = 1'b1;
        end else if (reset_held) begin
            started = 1'b1;
        end
        taken = refill_valid && refill_ready;
        if (miss_valid && miss_ready) begin
            walk_t walk;
            int span;
            walk = translate({miss_vmid, miss_asid, miss_vpn});
            foreach (reserved_size[r]) begin
                if (reserved_size[r] == walk.key) begin
                    walk.size = SIZE_RESERVED;
                    reserved_size.delete(r);
                    break;
                end
            end
            span = delay_max - delay_min + 1;
            walk.due = now + delay_min + (span > 1 ? int'(next_random() % span) : 0);
            walk.walked = now;
            walks.push_back(walk);
        end
    end

    always @(negedge core_clk) begin
        if (taken) begin
            offering = 1'b0;
        end
        taken = 1'b0;
        if (!offering) begin
            int choice;
            choice = -1;
            foreach (walks[w]) begin
                if (walks[w].due <= now && !is_held(walks[w].key)) begin
                    if (choice < 0 || (out_of_order && next_random() % 3 == 0)) begin
                        choice = w;
                    end
                end
            end
            if (choice >= 0) begin
                walk_t walk;
                walk = walks[choice];
                walks.delete(choice);
                offering = 1'b1;
                refill_vpn <= walk.key.vpn;
                refill_asid <= walk.key.asid;
                refill_vmid <= walk.key.vmid;
                refill_size <= walk.size;
                refill_ppn <= walk.ppn;
                refill_attr <= walk.attr;
            end
        end
        refill_valid <= offering;
        if (!started) begin
            miss_ready <= 1'b0;
        end else begin
            case (ready_mode)
                READY_ALWAYS: miss_ready <= 1'b1;
                READY_RANDOM: miss_ready <= next_random() % 4 != 0;
                default:      miss_ready <= 1'b0;
            endcase
        end
    end

endmodule
