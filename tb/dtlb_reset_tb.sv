// ============================================================================
// dtlb_reset_tb.sv  Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module dtlb_reset_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------

    localparam int CORE_HALF_PS      = 533;
    localparam int FABRIC_HALF_PS    = 2000;
    localparam int FABRIC_OFFSET_PS  = 370;
    localparam int RESET_CYCLES      = 4;
    localparam int CORE_DEFINED      = 6;
    localparam int FABRIC_DEFINED    = 3;
    localparam int CORE_CHECKED      = 200;
    localparam int FABRIC_CHECKED    = 50;

    logic core_clk     = 1'b0;
    logic fabric_clk   = 1'b0;
    logic core_rst_n   = 1'b0;
    logic fabric_rst_n = 1'b0;

    always #(CORE_HALF_PS) core_clk = !core_clk;

    initial begin
        #(FABRIC_OFFSET_PS);
        forever #(FABRIC_HALF_PS) fabric_clk = !fabric_clk;
    end

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------

    // Control inputs idle, data inputs unknown
    logic [5:0]   req_valid    = '0;
    logic [287:0] req_va       = 'x;
    logic [95:0]  req_asid     = 'x;
    logic [47:0]  req_vmid     = 'x;
    logic [5:0]   req_user     = 'x;
    logic         miss_ready   = 1'b0;
    logic         refill_valid = 1'b0;
    logic [35:0]  refill_vpn   = 'x;
    logic [15:0]  refill_asid  = 'x;
    logic [7:0]   refill_vmid  = 'x;
    logic [1:0]   refill_size  = 'x;
    logic [35:0]  refill_ppn   = 'x;
    logic [9:0]   refill_attr  = 'x;
    logic         ahb_hsel     = 1'b0;
    logic [7:0]   ahb_haddr    = 'x;
    logic [1:0]   ahb_htrans   = 2'b00;
    logic         ahb_hwrite   = 1'bx;
    logic [2:0]   ahb_hsize    = 'x;
    logic [31:0]  ahb_hwdata   = 'x;
    logic         ahb_hready;
    logic         scan_en      = 1'b0;
    logic [11:0]  scan_in      = 'x;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic [11:0]  scan_out;
    logic [5:0]   req_ready;
    logic [5:0]   resp_valid;
    logic [5:0]   resp_hit;
    logic [215:0] resp_ppn;
    logic [59:0]  resp_attr;
    logic [5:0]   resp_fault;
    logic         miss_valid;
    logic [35:0]  miss_vpn;
    logic [15:0]  miss_asid;
    logic [7:0]   miss_vmid;
    logic         refill_ready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;

    dtlb_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_va        (req_va),
        .req_asid      (req_asid),
        .req_vmid      (req_vmid),
        .req_user      (req_user),
        .resp_valid    (resp_valid),
        .resp_hit      (resp_hit),
        .resp_ppn      (resp_ppn),
        .resp_attr     (resp_attr),
        .resp_fault    (resp_fault),
        .miss_valid    (miss_valid),
        .miss_ready    (miss_ready),
        .miss_vpn      (miss_vpn),
        .miss_asid     (miss_asid),
        .miss_vmid     (miss_vmid),
        .refill_valid  (refill_valid),
        .refill_ready  (refill_ready),
        .refill_vpn    (refill_vpn),
        .refill_asid   (refill_asid),
        .refill_vmid   (refill_vmid),
        .refill_size   (refill_size),
        .refill_ppn    (refill_ppn),
        .refill_attr   (refill_attr),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both resets are low from time zero for the specified minimum of four
    // cycles of their own clock, and rise on a falling edge.
    int core_cycle   = 0;
    int fabric_cycle = 0;

    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

    always @(negedge core_clk) begin
        if (core_cycle == RESET_CYCLES) begin
            core_rst_n <= 1'b1;
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_cycle == RESET_CYCLES) begin
            fabric_rst_n <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Cycle t's value is read on the falling edge after rising edge t-1, so
    // the first check sees what rising edge 5 left for cycle 6. resp_ppn and
    // resp_attr are data, but are specified as 0 outside resp_valid.
    int core_checks   = 0;
    int fabric_checks = 0;
    int failures      = 0;

    task automatic check(input string name, input logic [255:0] value, input int width, input string domain, input int cycle);
        logic [255:0] mask;
        mask = (256'd1 << width) - 1;
        if ((^(value & mask)) === 1'bx) begin
            failures++;
            if (failures <= 20) begin
                $display("FAIL %-14s %s %0d: %b", name, domain, cycle, value[63:0] & mask[63:0]);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (core_cycle >= CORE_DEFINED - 1 && core_cycle < CORE_DEFINED - 1 + CORE_CHECKED) begin
            check("req_ready",    256'(req_ready),    6,   "core cycle", core_cycle + 1);
            check("resp_valid",   256'(resp_valid),   6,   "core cycle", core_cycle + 1);
            check("resp_hit",     256'(resp_hit),     6,   "core cycle", core_cycle + 1);
            check("resp_fault",   256'(resp_fault),   6,   "core cycle", core_cycle + 1);
            check("miss_valid",   256'(miss_valid),   1,   "core cycle", core_cycle + 1);
            check("refill_ready", 256'(refill_ready), 1,   "core cycle", core_cycle + 1);
            check("scan_out",     256'(scan_out),     12,  "core cycle", core_cycle + 1);
            check("resp_ppn",     256'(resp_ppn),     216, "core cycle", core_cycle + 1);
            check("resp_attr",    256'(resp_attr),    60,  "core cycle", core_cycle + 1);
            core_checks++;
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_cycle >= FABRIC_DEFINED && fabric_cycle < FABRIC_DEFINED + FABRIC_CHECKED) begin
            check("ahb_hreadyout", 256'(ahb_hreadyout), 1, "fabric edge", fabric_cycle);
            check("ahb_hresp",     256'(ahb_hresp),     1, "fabric edge", fabric_cycle);
            fabric_checks++;
        end
    end

    // ------------------------------------------------------------------------
    // AHB-Lite command after reset
    // ------------------------------------------------------------------------

    localparam logic [7:0] STATUS_ADDRESS     = 8'h04;
    localparam logic [7:0] PARITY_LOG_ADDRESS = 8'h50;
    localparam int         STATUS_READS       = 8;
    localparam int         TRANSFER_WAITS     = 64;

    logic data_phase        = 1'b0;
    int   transfer_failures = 0;

    assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

    // Called on a falling edge. The response is taken on the rising edge, as
    // a master sees it. hreadyout and hresp are checked here only past the
    // fixed window, which has already checked the same samples.
    task automatic read_register(input string name, input logic [7:0] address,
                                 output logic [31:0] data, output bit completed);
        ahb_hsel   <= 1'b1;
        ahb_haddr  <= address;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1'b0;
        ahb_hsize  <= 3'd2;
        @(negedge fabric_clk);
        ahb_hsel   <= 1'b0;
        ahb_haddr  <= 'x;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'bx;
        ahb_hsize  <= 'x;
        data_phase <= 1'b1;

        data      = 'x;
        completed = 1'b0;
        for (int waits = 0; waits <= TRANSFER_WAITS && !completed; waits++) begin
            @(posedge fabric_clk);
            if (fabric_cycle >= FABRIC_DEFINED + FABRIC_CHECKED) begin
                check("ahb_hreadyout", 256'(ahb_hreadyout), 1, "fabric edge", fabric_cycle);
                check("ahb_hresp",     256'(ahb_hresp),     1, "fabric edge", fabric_cycle);
            end
            if (ahb_hreadyout === 1'b1) begin
                completed = 1'b1;
                data      = ahb_hrdata;
                if (ahb_hresp !== 1'b0) begin
                    transfer_failures++;
                    $display("FAIL %-14s read ends with ERROR after fabric edge %0d", name, fabric_cycle);
                end else begin
                    check("ahb_hrdata", 256'(ahb_hrdata), 32, "fabric edge", fabric_cycle);
                end
            end
        end

        @(negedge fabric_clk);
        data_phase <= 1'b0;
        if (!completed) begin
            transfer_failures++;
            $display("FAIL %-14s read not complete after %0d wait states", name, TRANSFER_WAITS);
        end
    endtask

    // STATUS is polled first, because the core domain may still be in reset
    // when the fabric reset ends. The PARITY_LOG read, a core command, runs
    // with +command only. The first read starts in the cycle after
    // fabric_rst_n rises and waits out the synchronizer.
    bit          bus_done      = 1'b0;
    int          command_start = 0;
    int          command_end   = 0;
    logic [31:0] read_data;
    bit          read_completed;

    initial begin
        wait (fabric_rst_n === 1'b1);

        for (int reads = 0; reads < STATUS_READS; reads++) begin
            read_register("STATUS", STATUS_ADDRESS, read_data, read_completed);
            if (!read_completed || read_data[0] === 1'b1) begin
                break;
            end
        end

        if (read_completed && read_data[0] !== 1'b1) begin
            transfer_failures++;
            $display("FAIL %-14s core domain not out of reset after %0d reads", "STATUS", STATUS_READS);
        end else if (read_completed && $test$plusargs("command")) begin
            command_start = fabric_cycle + 1;
            read_register("PARITY_LOG", PARITY_LOG_ADDRESS, read_data, read_completed);
            command_end = fabric_cycle;
        end
        bus_done = 1'b1;
    end

    // Ends once both windows and the AHB-Lite reads have passed, so that a
    // check that never ran shows as a shortfall instead of a hang
    initial begin
        wait (core_cycle > CORE_DEFINED + CORE_CHECKED && fabric_cycle > FABRIC_DEFINED + FABRIC_CHECKED && bus_done);
        if (core_checks != CORE_CHECKED || fabric_checks != FABRIC_CHECKED) begin
            $display("RESET FAIL: %0d of %0d core and %0d of %0d fabric samples taken",
                     core_checks, CORE_CHECKED, fabric_checks, FABRIC_CHECKED);
            $fatal(1);
        end
        if (failures == 0 && transfer_failures == 0) begin
            $display("RESET PASS: outputs known in core cycles %0d to %0d and after fabric edges %0d to %0d, PARITY_LOG read in edges %0d to %0d",
                     CORE_DEFINED, CORE_DEFINED + CORE_CHECKED - 1, FABRIC_DEFINED, FABRIC_DEFINED + FABRIC_CHECKED - 1,
                     command_start, command_end);
            $finish;
        end
        $display("RESET FAIL: %0d unknown output samples, %0d failed transfers", failures, transfer_failures);
        $fatal(1);
    end

endmodule
