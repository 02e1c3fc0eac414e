// ============================================================================
// dtlb_fabric_master.sv  AHB-Lite master and slave response checks
// ============================================================================

module dtlb_fabric_master
    import dtlb_bench_pkg::*;
(
    input  logic         fabric_clk,
    input  logic         fabric_rst_n,
    output logic         ahb_hsel,
    output logic [7:0]   ahb_haddr,
    output logic [1:0]   ahb_htrans,
    output logic         ahb_hwrite,
    output logic [2:0]   ahb_hsize,
    output logic [31:0]  ahb_hwdata,
    output logic         ahb_hready,
    input  logic         ahb_hreadyout,
    input  logic         ahb_hresp,
    input  logic [31:0]  ahb_hrdata
);

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    // The interconnect returns the slave's HREADYOUT during its data phase
    logic data_phase;
    logic [7:0] current_address;
    // Another slave's data phase can hold HREADY low while this one is idle
    bit  other_slave_busy;

    assign ahb_hready = data_phase ? ahb_hreadyout : !other_slave_busy;

    int  low_run;
    int  high_run;
    longint transfers;
    longint error_responses;

    bit trace_transfers;

    // A master that fabric_rst_n does not reset holds its data phase through
    // the reset and waits for the slave's response after it (section 8).
    bit hold_through_reset;

    initial begin
        trace_transfers = $test$plusargs("trace_ahb");
        hold_through_reset = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        data_phase = 1'b0;
        low_run = 0;
        high_run = 0;
        other_slave_busy = 1'b0;
        transfers = 0;
        error_responses = 0;
        current_address = '0;
    end

    // ------------------------------------------------------------------------
    // Slave response outside transfers
    // ------------------------------------------------------------------------

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            low_run++;
            high_run = 0;
        end else begin
            high_run++;
            low_run = 0;
        end
        if (low_run >= 5 && (ahb_hreadyout || ahb_hresp)) begin
            fail($sformatf("fabric domain in reset but hreadyout %0b hresp %0b", ahb_hreadyout, ahb_hresp));
        end
        if (high_run >= 1 && high_run <= 2 && ahb_hreadyout) begin
            fail("hreadyout high within two fabric_clk cycles after fabric_rst_n rises");
        end
        if (high_run >= 8 && !data_phase && (!ahb_hreadyout || ahb_hresp)) begin
            fail($sformatf("idle slave gives hreadyout %0b hresp %0b", ahb_hreadyout, ahb_hresp));
        end
    end

    // ------------------------------------------------------------------------
    // Response rules of every transfer
    // ------------------------------------------------------------------------

    // Illegal accesses need no core domain either, so they too get one OKAY
    // wait state ahead of the two ERROR cycles. A transfer started within
    // four cycles after fabric_rst_n rises also waits for the synchronizer.
    bit          bus_active;
    logic [7:0]  bus_address;
    bit          bus_write;
    bit          bus_command;
    bit          bus_settling;
    bit          bus_error_first;
    int          bus_okay_waits;
    int          bus_release_age;

    // A core command must end with ERROR when the core domain was in reset
    // from its address phase to its end. The interface gives its wait states
    // only as typical, so they are measured and not judged.
    bit          bus_core_in_reset;
    int          command_waits_max;

    function automatic bit core_domain_in_reset();
        return dtlb_tb.u_scoreboard.low_run > dtlb_tb.u_scoreboard.RESET_SHOWN;
    endfunction

    function automatic bit carries_command(logic [7:0] address, bit write, logic [2:0] size);
        if (size != 3'd2) begin
            return 1'b0;
        end
        if (write) begin
            return address == REG_INV_CMD || address == REG_ENTRY_CMD || address == REG_PARITY_CLEAR;
        end
        return address == REG_PARITY_LOG;
    endfunction

    function automatic string bus_text();
        return $sformatf("%s of 0x%02h", pick(bus_write, "write", "read"), bus_address);
    endfunction

    initial begin
        bus_active = 1'b0;
        bus_release_age = 0;
        command_waits_max = 0;
    end

    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            bus_release_age = 0;
            bus_active = 1'b0;
        end else begin
            if (bus_release_age < 8) begin
                bus_release_age++;
            end

            // data phase
            if (bus_active) begin
                bus_core_in_reset &= core_domain_in_reset();
                if (!ahb_hreadyout && ahb_hresp) begin
                    if (bus_error_first) begin
                        fail($sformatf("ERROR response to the %s holds HREADY low in its second cycle", bus_text()));
                    end else if (!bus_command && !bus_settling && bus_okay_waits != 1) begin
                        fail($sformatf("ERROR response to the %s after %0d OKAY wait states (one expected, section 6.2)",
                                       bus_text(), bus_okay_waits));
                    end
                    bus_error_first = 1'b1;
                end else if (!ahb_hreadyout) begin
                    if (bus_error_first) begin
                        fail($sformatf("ERROR response to the %s withdrawn: HRESP OKAY in its second cycle", bus_text()));
                    end
                    bus_okay_waits++;
                end else begin
                    if (bus_error_first && !ahb_hresp) begin
                        fail($sformatf("ERROR response to the %s ends OKAY in its second cycle", bus_text()));
                    end
                    if (!bus_error_first && ahb_hresp) begin
                        fail($sformatf("ERROR response to the %s without its first cycle (HREADY high at once)", bus_text()));
                    end
                    if (!bus_error_first && !ahb_hresp && !bus_command && !bus_settling && bus_okay_waits != 1) begin
                        fail($sformatf("%s completes after %0d wait states (one expected, section 6.2)",
                                       bus_text(), bus_okay_waits));
                    end
                    if (!ahb_hresp && bus_command && bus_core_in_reset) begin
                        fail($sformatf("%s completes OKAY while the core domain is in reset (section 5)", bus_text()));
                    end
                    if (!ahb_hresp && bus_command && bus_okay_waits > command_waits_max) begin
                        command_waits_max = bus_okay_waits;
                    end
                    bus_active = 1'b0;
                end
            end

            // address phase
            if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
                bus_active = 1'b1;
                bus_address = ahb_haddr;
                bus_write = ahb_hwrite;
                bus_command = carries_command(ahb_haddr, ahb_hwrite, ahb_hsize);
                bus_settling = bus_release_age < 4;
                bus_error_first = 1'b0;
                bus_okay_waits = 0;
                bus_core_in_reset = core_domain_in_reset();
            end
        end
    end

    // ------------------------------------------------------------------------
    // One single transfer, address phase then data phase
    // ------------------------------------------------------------------------

    // immediate: the caller is at a falling edge and the address phase starts now
    task automatic transfer(input logic [7:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] wdata, output ahb_result_t result, input bit immediate = 0);
        result = '{default: 0};
        if (!immediate) begin
            @(negedge fabric_clk);
            while (!fabric_rst_n) begin
                @(negedge fabric_clk);
            end
        end
        ahb_hsel <= 1'b1;
        current_address = address;
        ahb_haddr <= address;
        ahb_htrans <= HTRANS_NONSEQ;
        ahb_hwrite <= write;
        ahb_hsize <= size;
        @(posedge fabric_clk);
        result.lo = current_cycle;
        @(negedge fabric_clk);
        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
        ahb_haddr <= '0;
        ahb_hwrite <= 1'b0;
        ahb_hsize <= 3'd2;
        ahb_hwdata <= write ? wdata : 32'd0;
        data_phase <= 1'b1;
        forever begin
            @(posedge fabric_clk);
            if (!fabric_rst_n && !hold_through_reset) begin
                result.aborted = 1'b1;
                break;
            end
            if (ahb_hreadyout) begin
                result.data = ahb_hrdata;
                result.error = ahb_hresp;
                break;
            end
            result.waits++;
            if (result.waits > 400) begin
                fail($sformatf("AHB-Lite transfer to 0x%02h never completes", address));
                result.aborted = 1'b1;
                break;
            end
        end
        result.hi = current_cycle;
        transfers++;
        if (trace_transfers) begin
            note($sformatf("AHB %s 0x%02h data %08h: %s%s after %0d wait states (core cycles %0d to %0d)",
                           pick(write, "write", "read"), address, write ? wdata : result.data,
                           pick(result.error, "ERROR", "OKAY"), pick(result.aborted, " aborted", ""),
                           result.waits, result.lo, result.hi));
        end
        if (result.error) begin
            error_responses++;
        end
        @(negedge fabric_clk);
        data_phase <= 1'b0;
        ahb_hwdata <= '0;
    endtask

    // Another slave's data phase holds HREADY low for some cycles, while
    // this slave is not selected and must stay ready with OKAY.
    task automatic other_slave_waits(int count);
        @(negedge fabric_clk);
        other_slave_busy <= 1'b1;
        repeat (count) begin
            @(posedge fabric_clk);
            if (!ahb_hreadyout || ahb_hresp) begin
                fail($sformatf("idle slave gives hreadyout %0b hresp %0b while another slave holds HREADY low",
                               ahb_hreadyout, ahb_hresp));
            end
        end
        @(negedge fabric_clk);
        other_slave_busy <= 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Register access with response checks
    // ------------------------------------------------------------------------

    function automatic bit is_core_register(logic [7:0] address);
        return address == REG_INV_CMD || address == REG_ENTRY_CMD
            || address == REG_PARITY_LOG || address == REG_PARITY_CLEAR;
    endfunction

    // expect_error: 0 OKAY, 1 ERROR, 2 either
    task automatic access(input logic [7:0] address, input bit write, input logic [31:0] wdata,
                          input int expect_error, output ahb_result_t result, input logic [2:0] size = 3'd2,
                          input bit immediate = 0);
        transfer(address, write, size, wdata, result, immediate);
        if (result.aborted) begin
            return;
        end
        if (expect_error == 0 && result.error) begin
            fail($sformatf("%s of 0x%02h ends with ERROR", pick(write, "write", "read"), address));
        end
        if (expect_error == 1 && !result.error) begin
            fail($sformatf("%s of 0x%02h (size %0d) ends OKAY, ERROR expected", pick(write, "write", "read"),
                           address, size));
        end
        if (!result.error && !write && is_core_register(address) && address != REG_PARITY_LOG
            && result.data != 0) begin
            fail($sformatf("read of write-only 0x%02h returns %08h", address, result.data));
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                  input int expect_error = 0);
        ahb_result_t result;
        access(address, 1'b1, data, expect_error, result);
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                                 input int expect_error = 0);
        ahb_result_t result;
        access(address, 1'b0, 32'd0, expect_error, result);
        data = result.data;
    endtask

    task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected) begin
            fail($sformatf("register 0x%02h reads %08h, expected %08h", address, data, expected));
        end
    endtask

endmodule
