// ----------------------------------------------------------------------------
// ulmac_tb.sv  Self-checking top-level testbench of ulmac
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ulmac_tb;

    import ulmac_model::*;
    import ulmac_bench::*;

    // ------------------------------------------------------------------------
    // Ports of the block
    // ------------------------------------------------------------------------

    logic         clk;
    logic         pclk;
    logic         rst_n;
    logic         presetn;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    logic         grant_valid;
    logic         grant_ready;
    logic [63:0]  grant_data;

    logic         descriptor_valid;
    logic         descriptor_ready;
    logic [63:0]  descriptor_data;
    logic [31:0]  descriptor_full;

    logic         axi_arvalid;
    logic         axi_arready;
    logic [39:0]  axi_araddr;
    logic [5:0]   axi_arid;
    logic [7:0]   axi_arlen;
    logic [2:0]   axi_arsize;
    logic [1:0]   axi_arburst;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [255:0] axi_rdata;
    logic [5:0]   axi_rid;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;

    logic         cipher_out_valid;
    logic         cipher_out_ready;
    logic [255:0] cipher_out_data;
    logic [5:0]   cipher_out_bytes;
    logic         cipher_out_first;
    logic         cipher_out_last;
    logic [4:0]   cipher_out_channel;
    logic         cipher_in_valid;
    logic         cipher_in_ready;
    logic [255:0] cipher_in_data;
    logic [5:0]   cipher_in_bytes;
    logic         cipher_in_last;

    logic         encoder_valid;
    logic         encoder_ready;
    logic [255:0] encoder_data;
    logic [5:0]   encoder_bytes;
    logic         encoder_last;
    logic [3:0]   encoder_harq;

    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         apb_irq;

    // ------------------------------------------------------------------------
    // Block and peers
    // ------------------------------------------------------------------------

    ulmac dut (.*);

    ulmac_grant_driver grant (
        .clk         (clk),
        .rst_n       (rst_n),
        .grant_valid (grant_valid),
        .grant_ready (grant_ready),
        .grant_data  (grant_data)
    );

    ulmac_descriptor_driver descriptor (
        .clk              (clk),
        .rst_n            (rst_n),
        .descriptor_valid (descriptor_valid),
        .descriptor_ready (descriptor_ready),
        .descriptor_data  (descriptor_data),
        .descriptor_full  (descriptor_full)
    );

    ulmac_axi_slave axi (
        .clk         (clk),
        .rst_n       (rst_n),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_arid    (axi_arid),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rid     (axi_rid),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast)
    );

    ulmac_cipher_engine cipher (
        .clk                (clk),
        .rst_n              (rst_n),
        .cipher_out_valid   (cipher_out_valid),
        .cipher_out_ready   (cipher_out_ready),
        .cipher_out_data    (cipher_out_data),
        .cipher_out_bytes   (cipher_out_bytes),
        .cipher_out_first   (cipher_out_first),
        .cipher_out_last    (cipher_out_last),
        .cipher_out_channel (cipher_out_channel),
        .cipher_in_valid    (cipher_in_valid),
        .cipher_in_ready    (cipher_in_ready),
        .cipher_in_data     (cipher_in_data),
        .cipher_in_bytes    (cipher_in_bytes),
        .cipher_in_last     (cipher_in_last)
    );

    ulmac_encoder_sink encoder (
        .clk           (clk),
        .rst_n         (rst_n),
        .encoder_valid (encoder_valid),
        .encoder_ready (encoder_ready),
        .encoder_data  (encoder_data),
        .encoder_bytes (encoder_bytes),
        .encoder_last  (encoder_last),
        .encoder_harq  (encoder_harq)
    );

    ulmac_apb_master apb (
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr)
    );

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] REG_ID             = 12'h000;
    localparam logic [11:0] REG_CONTROL        = 12'h004;
    localparam logic [11:0] REG_STATUS         = 12'h008;
    localparam logic [11:0] REG_IRQ_ENABLE     = 12'h00C;
    localparam logic [11:0] REG_GRANT_COUNT    = 12'h010;
    localparam logic [11:0] REG_PDU_COUNT      = 12'h014;
    localparam logic [11:0] REG_ERROR_COUNT    = 12'h018;
    localparam logic [11:0] REG_DROP_COUNT     = 12'h01C;
    localparam logic [11:0] REG_CONFIG         = 12'h100;
    localparam logic [11:0] REG_BUCKET         = 12'h180;
    localparam logic [11:0] REG_QUEUE          = 12'h200;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    real         period_ns;
    real         pclk_phase_ns;
    int unsigned seed;
    string       test_name;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.909;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        seed_random(seed ^ 32'h5EED0000);
        pclk_phase_ns = 0.137 + real'(random32() % 9700) / 1000.0;
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        int period_ps;
        int high_ps;
        clk = 1'b0;
        #0.001;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ps   = period_ps / 2;
        forever begin
            #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
            #(real'(high_ps) / 1000.0) clk = 1'b0;
        end
    end

    // pclk is asynchronous to clk, with a start phase that the seed moves
    initial begin
        pclk = 1'b0;
        #(pclk_phase_ns);
        forever begin
            #5.0 pclk = 1'b1;
            #5.0 pclk = 1'b0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Port checks
    // ------------------------------------------------------------------------

    // The ready outputs rise on the third clk edge after the rst_n release, so the
    // fourth edge is the first to sample one high
    localparam int READY_EDGE = 4;

    int unsigned   core_run_cycles;
    bit            ready_seen;
    logic [62:0]   ar_held;
    bit            ar_waiting;
    logic [269:0]  cipher_held;
    bit            cipher_waiting;
    logic [266:0]  encoder_held;
    bit            encoder_waiting;
    longint unsigned last_progress;

    // A netlist starts from random flop states, so the first reset is judged only after
    // it has reached the synchronizers; every later reset is judged from its first edge
    bit first_reset_done;
    int first_reset_edges;
    int first_presetn_edges;

    always @(posedge clk) begin
        if (!rst_n && !first_reset_done)
            first_reset_edges++;
        if (!rst_n && (first_reset_done || first_reset_edges > 3)) begin
            if (grant_ready || descriptor_ready || axi_arvalid || axi_rready ||
                cipher_out_valid || cipher_in_ready || encoder_valid)
                fail($sformatf("handshake output high in rst_n: grant_ready %b descriptor_ready %b arvalid %b rready %b cipher_out_valid %b cipher_in_ready %b encoder_valid %b",
                               grant_ready, descriptor_ready, axi_arvalid, axi_rready,
                               cipher_out_valid, cipher_in_ready, encoder_valid));
        end
        if (!rst_n) begin
            core_run_cycles = 0;
        end else begin
            core_run_cycles++;
        end

        if (rst_n && core_run_cycles > 2)
            if ($isunknown({grant_ready, descriptor_ready, descriptor_full, axi_arvalid, axi_rready,
                            cipher_out_valid, cipher_in_ready, encoder_valid, scan_out}))
                fail("unknown value on a control output");
        if (rst_n && core_run_cycles > 8 && !axi_rready)
            fail("axi_rready low out of reset");

        // release latency of the two-stage synchronizer
        if (!rst_n)
            ready_seen = 0;
        if (rst_n && !ready_seen && (grant_ready || descriptor_ready || axi_rready || cipher_in_ready)) begin
            ready_seen = 1;
            if (core_run_cycles != READY_EDGE)
                fail($sformatf("first ready output high at clk edge %0d after the rst_n release, expected edge %0d (grant %b descriptor %b rready %b cipher_in %b)",
                               core_run_cycles, READY_EDGE, grant_ready, descriptor_ready, axi_rready, cipher_in_ready));
        end
        if (scan_out != 0)
            fail("scan_out not held 0");

        // valid payload held until ready
        if (rst_n && ar_waiting &&
            !(axi_arvalid && ar_held == {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, 4'h0}))
            fail("AR request changed before arready");
        if (rst_n && cipher_waiting &&
            !(cipher_out_valid && cipher_held == {cipher_out_data, cipher_out_bytes, cipher_out_first,
                                                  cipher_out_last, cipher_out_channel}))
            fail("cipher_out beat changed before cipher_out_ready");
        if (rst_n && encoder_waiting &&
            !(encoder_valid && encoder_held == {encoder_data, encoder_bytes, encoder_last, encoder_harq}))
            fail("encoder beat changed before encoder_ready");
        ar_waiting      <= rst_n && axi_arvalid && !axi_arready;
        ar_held         <= {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst, 4'h0};
        cipher_waiting  <= rst_n && cipher_out_valid && !cipher_out_ready;
        cipher_held     <= {cipher_out_data, cipher_out_bytes, cipher_out_first, cipher_out_last, cipher_out_channel};
        encoder_waiting <= rst_n && encoder_valid && !encoder_ready;
        encoder_held    <= {encoder_data, encoder_bytes, encoder_last, encoder_harq};

        // progress watchdog
        if ((encoder_valid && encoder_ready) || (cipher_in_valid && cipher_in_ready) ||
            (axi_rvalid && axi_rready) || expected_queue.size() == 0)
            last_progress = cycle;
        if (cycle > last_progress + 40000) begin
            fail($sformatf("no progress for 40000 cycles with %0d TBs outstanding", expected_queue.size()));
            finish_run();
        end
    end

    always @(posedge pclk) begin
        if (!presetn && !first_reset_done)
            first_presetn_edges++;
        if (!presetn && (first_reset_done || first_presetn_edges > 3) && apb_pready)
            fail("apb_pready high in presetn");
        if (presetn && apb_psel && apb_penable && apb_pready && $isunknown({apb_prdata, apb_pslverr}))
            fail("unknown APB response");
    end

    always @(negedge rst_n)
        core_reset();

    // ------------------------------------------------------------------------
    // Finish
    // ------------------------------------------------------------------------

    longint unsigned run_limit = 3000000;

    task automatic finish_run();
        $display("SUMMARY test %s seed %0d: %0d TBs (%0d against the model, the rest by structure), %0d encoder beats, %0d beats within the closing bound (worst %0d cycles), %0d exempt, %0d cycles",
                 test_name, seed, tbs_checked, tbs_exact, beats_checked, bound_checked, worst_bound, bound_exempt, cycle);
        if (errors == 0 && tbs_checked > 0) begin
            $display("BENCH PASS");
        end else begin
            if (tbs_checked == 0)
                $display("ERROR no TB was checked");
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    endtask

    initial begin
        #1;
        while (cycle <= run_limit)
            @(posedge clk);
        fail("watchdog: run limit reached");
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Basic steps
    // ------------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_pclk(int count);
        repeat (count) @(posedge pclk);
    endtask

    bit apb_lock;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
        while (apb_lock)
            @(posedge pclk);
        apb_lock = 1;
        apb.request_write   = write;
        apb.request_address = address;
        apb.request_wdata   = wdata;
        apb.done            = 0;
        apb.aborted         = 0;
        apb.request         = 1;
        while (!apb.done)
            @(posedge clk);
        rdata   = apb.response_rdata;
        slverr  = apb.response_slverr;
        aborted = apb.aborted;
        apb_lock = 0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
        bit slverr;
        bit aborted;
        apb_access(0, address, 0, rdata, slverr, aborted);
        if (aborted)
            fail($sformatf("APB read %h abandoned", address));
        else if (slverr)
            fail($sformatf("APB read %h: pslverr", address));
    endtask

    task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
        logic [31:0] rdata;
        apb_read(address, rdata);
        if ((rdata & mask) != (expected & mask))
            fail($sformatf("APB read %h: %h, expected %h (mask %h)", address, rdata, expected, mask));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 0);
        logic [31:0] rdata;
        bit slverr;
        bit aborted;
        apb_access(1, address, wdata, rdata, slverr, aborted);
        if (aborted)
            fail($sformatf("APB write %h abandoned", address));
        else if (slverr != expect_error)
            fail($sformatf("APB write %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    endtask

    // ------------------------------------------------------------------------
    // Register expectations
    // ------------------------------------------------------------------------

    logic [3:0]  irq_enable;
    int unsigned status_base_error;
    int unsigned status_base_protocol;
    int unsigned status_base_drop;
    int unsigned status_base_mismatch;

    function automatic logic [31:0] expected_status();
        logic [31:0] value;
        value    = 0;
        value[0] = axi_error_beats > status_base_error;
        value[1] = axi_bad_beats   > status_base_protocol;
        value[2] = drop_count      > status_base_drop;
        value[3] = cipher_mismatches > status_base_mismatch;
        return value;
    endfunction

    task automatic clear_status(logic [3:0] bits);
        apb_write(REG_STATUS, {28'h0, bits});
        if (bits[0]) status_base_error    = axi_error_beats;
        if (bits[1]) status_base_protocol = axi_bad_beats;
        if (bits[2]) status_base_drop     = drop_count;
        if (bits[3]) status_base_mismatch = cipher_mismatches;
    endtask

    task automatic set_channel(int channel, int pbr, int bsd, int rank, int group, bit enabled, bit clear = 0);
        logic [31:0] value;
        value        = 0;
        value[3:0]   = pbr;
        value[7:4]   = bsd;
        value[11:8]  = rank;
        value[14:12] = group;
        value[15]    = enabled;
        value[16]    = clear;
        apb_write(REG_CONFIG + 12'(4 * channel), value);
        write_config(channel, value);
    endtask

    task automatic set_numerology(int mu);
        apb_write(REG_CONTROL, mu);
        numerology = mu;
    endtask

    task automatic random_channel(int channel, int enable_percent = 90);
        set_channel(channel, random_range(0, 15), random_range(0, 15), random_range(0, 3) * 4 + random_range(0, 1),
                    random_range(0, 7), chance(enable_percent));
    endtask

    // Every register against the model; the block must be idle
    task automatic check_registers(bit with_buckets = 1);
        apb_check(REG_ID, ID_VALUE);
        apb_check(REG_CONTROL, numerology);
        apb_check(REG_STATUS, expected_status());
        apb_check(REG_IRQ_ENABLE, irq_enable);
        apb_check(REG_GRANT_COUNT, grant_count);
        apb_check(REG_PDU_COUNT, pdu_count);
        apb_check(REG_ERROR_COUNT, axi_error_beats);
        apb_check(REG_DROP_COUNT, drop_count);
        for (int c = 0; c < 32; c++) begin
            apb_check(REG_CONFIG + 12'(4 * c), config_value(c));
            if (with_buckets && buckets_known)
                apb_check(REG_BUCKET + 12'(4 * c), bucket_value(c));
            apb_check(REG_QUEUE + 12'(4 * c), queue_value(c));
        end
    endtask

    // After a grant checked by structure alone, the buckets are read back into the model
    task automatic resync_buckets();
        logic [31:0] value;
        for (int c = 0; c < 32; c++) begin
            apb_read(REG_BUCKET + 12'(4 * c), value);
            bucket[c] = longint'(signed'(value));
            apb_check(REG_QUEUE + 12'(4 * c), queue_value(c));
        end
        buckets_known = 1;
    endtask

    // ------------------------------------------------------------------------
    // Traffic steps
    // ------------------------------------------------------------------------

    int slot_now;

    task automatic add_descriptor(int channel, longint unsigned address, int length, bit force_send = 0);
        DescriptorRequest request;
        request = new();
        request.data        = '0;
        request.data[39:0]  = address[39:0];
        request.data[55:40] = length;
        request.data[60:56] = channel;
        request.data[63:61] = 3'(random32());
        request.force_send  = force_send;
        descriptor_queue[channel].push_back(request);
    endtask

    function automatic longint unsigned random_address(int length, bit aligned);
        longint unsigned address;
        address = {8'(random32() % 8 == 0 ? random32() : 0), random32()};
        if (address + length >= 64'h100_0000_0000)
            address = random32();
        if (aligned)
            address &= ~64'd127;
        return address;
    endfunction

    function automatic int random_length(int low, int high);
        case (random32() % 4)
            0:       return random_range(low, (low + 64 < high) ? low + 64 : high);
            1:       return random_range(low, high);
            default: return random_range(low, (low + 1600 < high) ? low + 1600 : high);
        endcase
    endfunction

    function automatic int room(int channel);
        return 14 - queue[channel].size() - descriptor_queue[channel].size();
    endfunction

    task automatic add_grant(int tb_bytes, int elapsed = 1, int harq = -1);
        GrantRequest request;
        slot_now = (slot_now + elapsed) & 16'hFFFF;
        request = new();
        request.tb_bytes = tb_bytes;
        request.harq     = (harq < 0) ? random_range(0, 15) : harq;
        request.slot     = slot_now;
        grant_queue.push_back(request);
    endtask

    function automatic bit descriptors_idle();
        for (int c = 0; c < 32; c++)
            if (descriptor_queue[c].size() > 0)
                return 0;
        return !descriptor_valid;
    endfunction

    // Descriptors settle before a grant whose content is compared exactly
    task automatic wait_descriptors(int limit = 20000);
        longint unsigned start;
        start = cycle;
        while (!descriptors_idle()) begin
            @(posedge clk);
            if (cycle > start + limit) begin
                for (int c = 0; c < 32; c++)
                    if (descriptor_queue[c].size() > 0)
                        $display("  channel %0d: %0d waiting, %0d held, full %b, enable %0d",
                                 c, descriptor_queue[c].size(), queue[c].size(), descriptor_full[c], enable[c]);
                fail("descriptors not accepted in time");
                finish_run();
            end
        end
        while (cycle < last_descriptor_cycle + 40)
            @(posedge clk);
    endtask

    task automatic wait_drained(int limit = 200000);
        longint unsigned start;
        start = cycle;
        while (grant_queue.size() > 0 || grant_valid || expected_queue.size() > 0 ||
               outstanding_reads > 0 || cipher.pending.size() > 0) begin
            @(posedge clk);
            if (cycle > start + limit) begin
                fail($sformatf("not drained: %0d grants waiting, %0d TBs outstanding, %0d reads outstanding",
                               grant_queue.size(), expected_queue.size(), outstanding_reads));
                finish_run();
            end
        end
        wait_cycles(20);
    endtask

    // One round: descriptors, settle, grants, drain
    task automatic traffic_round(int pdus, int grants, int min_length, int max_length, bit aligned,
                                 int min_tb, int max_tb, int max_elapsed = 20);
        for (int n = 0; n < pdus; n++) begin
            int channel;
            int length;
            channel = random_range(0, 31);
            for (int k = 0; k < 32 && room(channel) <= 0; k++)
                channel = (channel + 1) % 32;
            if (room(channel) > 0) begin
                length = random_length(min_length, max_length);
                add_descriptor(channel, random_address(length, aligned), length);
            end
        end
        wait_descriptors();
        for (int n = 0; n < grants; n++)
            add_grant(random_length(min_tb, max_tb), random_range(0, max_elapsed));
        wait_drained();
    endtask

    // Descriptors and grants at once, checked by structure
    task automatic overlapped_round(int pdus, int grants, int min_length, int max_length, int min_tb, int max_tb);
        exact_mode = 0;
        for (int n = 0; n < pdus; n++) begin
            int channel;
            int length;
            channel = random_range(0, 31);
            length  = random_length(min_length, max_length);
            if (room(channel) > 0)
                add_descriptor(channel, random_address(length, chance(30)), length);
            if (n % 4 == 0 && grants > 0) begin
                add_grant(random_length(min_tb, max_tb), random_range(0, 10));
                grants--;
            end
            if (chance(20))
                wait_cycles(random_range(1, 60));
        end
        while (grants > 0) begin
            add_grant(random_length(min_tb, max_tb), random_range(0, 10));
            grants--;
        end
        wait_descriptors();
        wait_drained();
        exact_mode = 1;
    endtask

    task automatic set_peers_random();
        axi_latency_min          = 10;
        axi_latency_max          = random_range(40, 250);
        axi_in_order             = 0;
        axi_interleave_percent   = random_range(20, 80);
        arready_percent          = random_range(50, 100);
        cipher_delay_min         = 2;
        cipher_delay_max         = random_range(5, 60);
        cipher_out_ready_percent = random_range(60, 100);
        cipher_gap_percent       = random_range(0, 30);
        encoder_ready_percent    = random_range(60, 100);
    endtask

    task automatic set_peers_steady();
        axi_latency_min          = 20;
        axi_latency_max          = 60;
        axi_in_order             = 0;
        axi_interleave_percent   = 50;
        arready_percent          = 100;
        cipher_delay_min         = 3;
        cipher_delay_max         = 12;
        cipher_out_ready_percent = 100;
        cipher_gap_percent       = 0;
        encoder_ready_percent    = 100;
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    real clk_period;

    // Asserts the chosen resets now and releases each after its length
    task automatic pulse_resets(bit core, bit bus, int clk_cycles, int pclk_cycles);
        if (core) begin
            rst_n = 1'b0;
            fork
                begin
                    #(real'(clk_cycles) * clk_period + 0.01);
                    rst_n = 1'b1;
                end
            join_none
        end
        if (bus) begin
            presetn = 1'b0;
            fork
                begin
                    #(real'(pclk_cycles) * 10.0 + 0.01);
                    presetn = 1'b1;
                end
            join_none
        end
    endtask

    // The token store initializes for 32 cycles after rst_n, and the APB side may refuse
    // accesses until the release has crossed into pclk
    task automatic wait_core_ready();
        while (rst_n !== 1'b1)
            @(posedge clk);
        wait_cycles(120);
    endtask

    // ------------------------------------------------------------------------
    // Test: workload
    // ------------------------------------------------------------------------

    bit background_stop;
    bit background_done;

    // Sustained rate with line-aligned 1,500-byte PDUs and a 300-cycle memory
    task automatic test_workload();
        longint unsigned window_start;
        longint unsigned bytes_start;
        longint unsigned window_cycles;
        longint unsigned window_bytes;
        real             rate;
        real             required;

        axi_latency_min          = 300;
        axi_latency_max          = 300;
        axi_in_order             = 1;
        arready_percent          = 100;
        cipher_delay_min         = 8;
        cipher_delay_max         = 8;
        cipher_out_ready_percent = 100;
        cipher_gap_percent       = 0;
        encoder_ready_percent    = 100;

        set_numerology(1);
        for (int c = 0; c < 32; c++)
            set_channel(c, (c % 6 == 0) ? 15 : 7 + c % 6, 3 + c % 4, c % 8, c % 4, 1);

        // every channel backlogged, one buffer per 2 KB
        for (int c = 0; c < 32; c++)
            for (int k = 0; k < 14; k++) begin
                longint unsigned address;
                address = 40'h20_0000_0000 + longint'(c * 16 + k) * 2048;
                add_descriptor(c, address, 1500);
                for (int line = 0; line < 12; line++) begin
                    span_start[address + 128 * line] = address;
                    span_end[address + 128 * line]   = address + 1500;
                end
            end
        wait_descriptors();

        peak_outstanding_reads = 0;
        background_stop = 0;
        fork
            while (!background_stop) begin
                if (grant_queue.size() < 2)
                    add_grant(random_range(12000, 16384), 1);
                @(posedge clk);
            end
        join_none

        while (outstanding_reads == 0)
            @(posedge clk);
        wait_cycles(3000);
        window_start = cycle;
        bytes_start  = pdu_bytes_read;
        wait_cycles(24000);
        window_cycles = cycle - window_start;
        window_bytes  = pdu_bytes_read - bytes_start;
        background_stop = 1;
        wait_drained();

        rate     = real'(window_bytes) / real'(window_cycles);
        required = 12.0 * real'(peak_outstanding_reads) / 32.0;
        $display("FIGURE payload_bytes_per_cycle %0.2f", rate);
        $display("FIGURE peak_outstanding_reads %0d", peak_outstanding_reads);
        $display("FIGURE cycles %0d", cycle);
        if (peak_outstanding_reads < 24 || peak_outstanding_reads > 36)
            fail($sformatf("peak outstanding reads %0d outside the tracker depth range 24 to 36", peak_outstanding_reads));
        if (rate < required)
            fail($sformatf("payload rate %0.2f bytes per cycle below %0.2f for %0d tracker entries",
                           rate, required, peak_outstanding_reads));
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: traffic
    // ------------------------------------------------------------------------

    // Each channel in turn behind a partner of higher priority with long PDUs. A TB
    // either ends exactly on a short PDU of the channel or one byte short of it, so
    // that the order search meets both parities at the fit limit. Other TBs pick
    // several PDUs back to back and leave the next head to the following TB.
    task automatic channel_sweep();
        set_peers_steady();
        for (int c = 0; c < 32; c++) begin
            int partner;
            int own [$];
            int other [$];
            int total;
            partner = (c + 1) % 32;
            set_channel(partner, 15, 0, 2, random_range(0, 7), 1);
            set_channel(c, 15, 0, 3, random_range(0, 7), 1);
            for (int k = 0; k < 10; k++) begin
                own.push_back(2 * random_range(1, 126) + (k + c) % 2);
                add_descriptor(c, random_address(own[k], 0), own[k]);
            end
            for (int k = 0; k < 4; k++) begin
                other.push_back(random_range(256, 600));
                add_descriptor(partner, random_address(other[k], 0), other[k]);
            end
            wait_descriptors();

            // exact fit and one byte short after the partner
            add_grant(2 + other.pop_front() + 2 + own[0], 1);
            add_grant(2 + other.pop_front() + 1 + own[1], 1);

            // exact fit and one byte short at the TB start
            add_grant(2 + own[1], 1);
            add_grant(1 + own[2], 1);

            // back-to-back picks, then the next head alone
            total = 0;
            for (int k = 2; k < 5; k++)
                total += 2 + own[k];
            add_grant(total, 1);
            add_grant(2 + own[5], 1);
            add_grant(2 + other.pop_front() + 2 + own[6] + 2 + own[7] + random_range(0, 1), 1);
            add_grant(2 + own[8] + 1 + own[9], 1);
            add_grant(2 + other.pop_front() + 2 + own[9], 1);

            // whatever the partner's long PDUs displaced
            add_grant(6000, 1);
            wait_drained();
            set_channel(c, 15, 0, 3, lcg[c], 0);
        end
    endtask

    task automatic test_traffic();
        channel_sweep();
        set_numerology(random_range(0, 3));
        for (int c = 0; c < 32; c++)
            random_channel(c, 85);
        set_peers_random();

        // edge sizes first
        for (int c = 0; c < 4; c++)
            add_descriptor(c, random_address(1, 0), 1);
        wait_descriptors();
        add_grant(1, 0);
        add_grant(2, 1);
        add_grant(3, 0);
        add_grant(5, 0);

        // An empty grant repeats the slot, so the next bucket update does not depend on
        // whether it counts as the previous grant
        add_grant(0, 0);
        add_grant(4, 0);
        wait_drained();

        for (int round = 0; round < 7; round++) begin
            if (round % 2 == 1)
                set_peers_random();
            traffic_round(random_range(20, 40), random_range(3, 6), 1, 3000, chance(25), 1, 20000);
        end

        overlapped_round(60, 14, 1, 3000, 1, 9000);
        resync_buckets();
        traffic_round(30, 4, 1, 3000, 0, 1, 12000);
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: axi_errors
    // ------------------------------------------------------------------------

    task automatic check_irq();
        bit expected;
        wait_pclk(16);
        expected = (expected_status() & {28'h0, irq_enable}) != 0;
        if (apb_irq !== expected)
            fail($sformatf("apb_irq %b, expected %b with STATUS %h and IRQ_ENABLE %h",
                           apb_irq, expected, expected_status(), irq_enable));
    endtask

    task automatic set_irq_enable(logic [3:0] value);
        apb_write(REG_IRQ_ENABLE, value);
        irq_enable = value;
    endtask

    task automatic test_axi_errors();
        longint unsigned start;
        for (int c = 0; c < 32; c++)
            random_channel(c, 100);
        set_peers_random();
        set_irq_enable(4'hF);
        check_irq();

        // error beats at random
        error_permille = 80;
        traffic_round(30, 5, 1, 3000, 0, 500, 16000);
        if (axi_error_beats == 0)
            fail("no error beat was returned");
        apb_check(REG_STATUS, expected_status());
        apb_check(REG_ERROR_COUNT, axi_error_beats);
        check_irq();
        clear_status(4'h1);
        apb_check(REG_STATUS, expected_status());
        check_irq();

        // every beat in error
        error_permille = 1000;
        traffic_round(8, 2, 1, 600, 0, 500, 3000);
        error_permille = 0;
        apb_check(REG_ERROR_COUNT, axi_error_beats);

        // unexpected ID beats while reads are outstanding
        background_done = 0;
        fork
            begin
                traffic_round(30, 5, 1, 3000, 0, 500, 16000);
                background_done = 1;
            end
        join_none
        start = cycle;
        while (outstanding_reads < 4 && cycle < start + 20000)
            @(posedge clk);
        axi_bad_id_beats = 3;
        while (!background_done)
            @(posedge clk);
        wait_drained();
        axi_bad_id_beats = 1;
        wait_cycles(50);
        if (axi_bad_beats < 4)
            fail("unexpected-ID beats not sent");
        apb_check(REG_STATUS, expected_status());
        check_irq();

        // A beat that is not last, for each ID with no read outstanding. The tracker
        // entries have just carried random-order traffic, so a stale entry would take it.
        for (int id = 0; id < 64; id++) begin
            int unsigned sent;
            clear_status(4'h2);
            sent             = axi_bad_beats;
            axi_bad_id       = id;
            axi_bad_last     = 0;
            axi_bad_id_beats = 1;
            while (axi_bad_id_beats > 0)
                @(posedge clk);
            wait_cycles(20);
            if (axi_bad_beats != sent + 1)
                fail($sformatf("stray beat with ID %0d not sent", id));
            apb_check(REG_STATUS, expected_status());
        end
        axi_bad_id   = -1;
        axi_bad_last = 1;
        traffic_round(10, 3, 1, 3000, 0, 500, 8000);

        // wrong byte count on returned last beats
        cipher_bad_counts = 2;
        traffic_round(10, 3, 1, 3000, 0, 500, 8000);
        if (cipher_mismatches < 2)
            fail("cipher count mismatches not sent");
        apb_check(REG_STATUS, expected_status());
        check_irq();

        // zero-length descriptor is dropped
        add_descriptor(random_range(0, 31), random_address(1, 0), 0);
        wait_descriptors();
        apb_check(REG_STATUS, expected_status());
        apb_check(REG_DROP_COUNT, drop_count);

        // write one clears single bits, the enable masks them
        clear_status(4'h2);
        apb_check(REG_STATUS, expected_status());
        set_irq_enable(4'h2);
        check_irq();
        set_irq_enable(4'h4);
        check_irq();
        clear_status(4'h0);
        apb_check(REG_STATUS, expected_status());
        check_irq();
        clear_status(4'hF);
        apb_check(REG_STATUS, 0);
        check_irq();
        set_irq_enable(4'hF);
        check_irq();
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: apb_traffic
    // ------------------------------------------------------------------------

    // Reads every register while traffic runs; fields that traffic moves are checked for order only
    task automatic read_every_register();
        logic [31:0] value;
        logic [31:0] previous [4];
        for (int i = 0; i < 4; i++)
            apb_read(REG_GRANT_COUNT + 12'(4 * i), previous[i]);
        apb_check(REG_ID, ID_VALUE);
        apb_check(REG_CONTROL, numerology);
        apb_check(REG_STATUS, 0);
        apb_check(REG_IRQ_ENABLE, irq_enable);
        for (int c = 0; c < 32; c++) begin
            apb_check(REG_CONFIG + 12'(4 * c), config_value(c));
            apb_read(REG_BUCKET + 12'(4 * c), value);
            if (signed'(value) > BUCKET_MAX || signed'(value) < BUCKET_MIN)
                fail($sformatf("CHANNEL_BUCKET[%0d] %h out of range", c, value));
            apb_read(REG_QUEUE + 12'(4 * c), value);
            if (value[28:24] > 16 || value[23:21] != 0 || value[31:29] != 0)
                fail($sformatf("CHANNEL_QUEUE[%0d] %h malformed", c, value));
        end
        for (int i = 0; i < 4; i++) begin
            apb_read(REG_GRANT_COUNT + 12'(4 * i), value);
            if (value < previous[i])
                fail($sformatf("counter %h fell from %0d to %0d", REG_GRANT_COUNT + 4 * i, previous[i], value));
        end
    endtask

    task automatic check_bus_errors();
        logic [31:0] rdata;
        bit          slverr;
        bit          aborted;
        logic [11:0] unmapped [6] = '{12'h020, 12'h0FC, 12'h280, 12'h400, 12'h7FC, 12'hFFC};
        logic [11:0] read_only [7];
        read_only = '{REG_ID, REG_GRANT_COUNT, REG_PDU_COUNT, REG_ERROR_COUNT, REG_DROP_COUNT,
                      REG_BUCKET + 12'(4 * random_range(0, 31)), REG_QUEUE + 12'(4 * random_range(0, 31))};
        foreach (unmapped[i]) begin
            apb_access(0, unmapped[i], 0, rdata, slverr, aborted);
            if (!slverr || rdata != 0)
                fail($sformatf("read of unmapped %h: pslverr %0d prdata %h", unmapped[i], slverr, rdata));
            apb_write(unmapped[i], random32(), 1);
        end
        foreach (read_only[i])
            apb_write(read_only[i], random32(), 1);
    endtask

    task automatic test_apb_traffic();
        int              target;
        longint unsigned enabled_cycle;
        int              grants_left;

        set_numerology(2);
        for (int c = 0; c < 32; c++)
            random_channel(c, 100);
        set_peers_random();

        // register reads and bus errors while traffic runs
        background_done = 0;
        fork
            begin
                for (int round = 0; round < 3; round++)
                    traffic_round(30, 5, 1, 3000, 0, 200, 12000);
                background_done = 1;
            end
        join_none
        read_every_register();
        check_bus_errors();
        apb_write(REG_CONTROL, {30'h3FFF_FFFF, 2'(numerology)});
        apb_check(REG_CONTROL, numerology);
        apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFA);
        irq_enable = 4'hA;
        apb_check(REG_IRQ_ENABLE, irq_enable);
        begin
            int c;
            c = random_range(0, 31);
            apb_write(REG_CONFIG + 12'(4 * c), config_value(c) | 32'hFFFE_0000);
            apb_check(REG_CONFIG + 12'(4 * c), config_value(c));
        end
        while (!background_done) begin
            begin
                int c;
                c = random_range(0, 31);
                apb_check(REG_CONFIG + 12'(4 * c), config_value(c));
            end
            apb_check(REG_ID, ID_VALUE);
        end
        wait_drained();
        check_registers();

        // channel reconfiguration while grants flow
        target = random_range(0, 31);
        for (int c = 0; c < 32; c++) begin
            if (c == target)
                set_channel(c, 15, 0, 0, 1, 1);
            else
                set_channel(c, random_range(1, 14), random_range(0, 8), random_range(1, 15), random_range(0, 7), 1);
        end
        for (int c = 0; c < 32; c++)
            for (int k = 0; k < ((c == target || c % 2 == 0) ? 12 : 4) && room(c) > 0; k++) begin
                int length;
                length = random_range(20, 900);
                add_descriptor(c, random_address(length, 0), length);
            end
        wait_descriptors();

        exact_mode      = 0;
        background_stop = 0;
        fork
            while (!background_stop) begin
                if (grant_queue.size() < 2)
                    add_grant(chance(80) ? random_range(600, 2500) : random_range(2500, 3200), random_range(0, 3));
                @(posedge clk);
            end
        join_none

        while (tbs_checked < 6)
            @(posedge clk);
        set_channel(target, 15, 0, 0, 1, 0);
        disabled_after[target] = cycle;

        // the model count is exact once the TBs granted before the disable are checked
        while (expected_queue.size() > 0 && expected_queue[0].grant_cycle <= disabled_after[target])
            @(posedge clk);
        for (int k = 0; k < 8 && room(target) > 0; k++) begin
            int length;
            length = random_range(20, 500);
            add_descriptor(target, random_address(length, 0), length);
        end
        for (int n = 0; n < 16; n++) begin
            int c;
            c = random_range(0, 31);
            if (c != target)
                set_channel(c, pbr_code[c], bsd_code[c], random_range(0, 15), lcg[c], 1, chance(25));
        end
        set_channel(target, 15, 0, 0, 1, 1);
        disabled_after[target] = '1;
        enabled_cycle = cycle;
        grants_left = tbs_checked + 10;
        while (tbs_checked < grants_left)
            @(posedge clk);
        wait_descriptors();
        background_stop = 1;
        wait_drained();
        exact_mode = 1;

        if (last_served[target] <= enabled_cycle && queue[target].size() > 0)
            fail($sformatf("channel %0d not served after it was enabled again at cycle %0d", target, enabled_cycle));
        for (int c = 0; c < 32; c++)
            apb_check(REG_CONFIG + 12'(4 * c), config_value(c));
        resync_buckets();

        // the new configuration holds
        traffic_round(40, 6, 1, 3000, 0, 200, 12000);
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Reset sequences
    // ------------------------------------------------------------------------

    logic [31:0] first_rdata;
    bit          first_slverr;
    bit          first_aborted;
    bit          first_done;
    logic [31:0] write_rdata;
    bit          write_slverr;
    bit          write_aborted;
    bit          write_done;

    task automatic start_write(logic [11:0] address, logic [31:0] value, bit write = 1);
        write_done = 0;
        fork
            begin
                apb_access(write, address, value, write_rdata, write_slverr, write_aborted);
                write_done = 1;
            end
        join_none
    endtask

    // A read of ID issued during a reset starts in the first pclk cycle after it
    task automatic first_read_id();
        first_done = 0;
        fork
            begin
                apb_access(0, REG_ID, 0, first_rdata, first_slverr, first_aborted);
                first_done = 1;
            end
        join_none
    endtask

    task automatic wait_first_read(bit core_may_be_reset);
        longint unsigned start;
        start = cycle;
        while (!first_done && cycle < start + 20000)
            @(posedge clk);
        if (!first_done)
            fail("APB read after reset never completed");
        else if (first_aborted)
            fail("APB read after reset abandoned");
        else if (first_slverr && !(core_may_be_reset && first_rdata == 0))
            fail($sformatf("APB read of ID after reset: pslverr with prdata %h", first_rdata));
        else if (!first_slverr && first_rdata != ID_VALUE)
            fail($sformatf("APB read of ID after reset: %h", first_rdata));
    endtask

    // Model and register expectations after rst_n
    task automatic after_core_reset();
        irq_enable           = 0;
        status_base_error    = 0;
        status_base_protocol = 0;
        status_base_drop     = 0;
        status_base_mismatch = 0;
        exact_mode           = 1;
        error_permille       = 0;
    endtask

    // A grant and a descriptor wait at the ports for the first cycle after rst_n
    task automatic queue_first_transfers();
        int length;
        length = random_range(1, 200);
        add_descriptor(random_range(0, 31), random_address(length, 0), length);
        add_grant(random_range(3, 400), random_range(0, 5));
    endtask

    // The block works after a reset: one exact TB through every unit
    task automatic check_working(bit core_was_reset, bit all_registers);
        int length;
        if (core_was_reset) begin
            wait_core_ready();
            wait_drained();
            if (all_registers) begin
                check_registers();
            end else begin
                apb_check(REG_CONTROL, 0);
                apb_check(REG_STATUS, 0);
                apb_check(REG_GRANT_COUNT, grant_count);
            end
        end
        set_channel(0, 15, 0, 0, 0, 1);
        length = random_range(1, 300);
        add_descriptor(0, random_address(length, 0), length);
        wait_descriptors();
        add_grant(length + 3 + random_range(0, 40), random_range(0, 4));
        wait_drained();
    endtask

    // Traffic in progress with reads and cipher packets outstanding
    task automatic start_traffic(bit settle);
        exact_mode = settle;
        for (int n = 0; n < 30; n++) begin
            int channel;
            int length;
            channel = random_range(0, 31);
            if (room(channel) > 0) begin
                length = random_length(1, 3000);
                add_descriptor(channel, random_address(length, chance(30)), length);
            end
        end
        if (settle)
            wait_descriptors();
        for (int n = 0; n < 4; n++)
            add_grant(random_range(1000, 12000), random_range(0, 6));
    endtask

    task automatic wait_busy(int limit);
        longint unsigned start;
        start = cycle;
        while (cycle < start + limit &&
               !(outstanding_reads >= 2 && cipher.pending.size() > 0 && expected_queue.size() > 0))
            @(posedge clk);
    endtask

    task automatic configure_random();
        set_numerology(random_range(0, 3));
        for (int c = 0; c < 32; c++)
            random_channel(c, 100);
    endtask

    // Reset in each clk cycle of one APB write's crossing; kind 0 rst_n, 1 presetn, 2 both
    task automatic sweep_transfer(int kind);
        int         length;
        logic [3:0] value;
        logic [3:0] old_value;
        logic [31:0] rdata;

        apb_write(REG_IRQ_ENABLE, irq_enable);
        length = int'(apb.finished_cycle - apb.started_cycle) + 3;
        $display("SWEEP reset kind %0d over %0d clk cycles of an APB write", kind, length);

        for (int k = 0; k <= length; k++) begin
            real phase;
            value     = 4'(random32());
            old_value = irq_enable;
            phase     = 0.05 + real'(random32() % 900) / 1000.0;
            start_write(REG_IRQ_ENABLE, value);
            @(posedge apb_psel);
            repeat (k) @(posedge clk);
            #(phase * clk_period);

            pulse_resets(kind != 1, kind != 0, 4, 4);
            #0.01;
            if (kind != 1)
                queue_first_transfers();
            if (kind == 0) begin
                @(posedge rst_n);
                first_read_id();
            end else begin
                while (!write_done)
                    @(posedge clk);
                first_read_id();
            end
            while (!(rst_n && presetn))
                @(posedge clk);
            wait_first_read(kind != 1);

            if (kind != 1) begin
                after_core_reset();
                wait_core_ready();
            end
            apb_read(REG_IRQ_ENABLE, rdata);
            if (rdata != value && rdata != ((kind == 1) ? old_value : 4'h0))
                fail($sformatf("IRQ_ENABLE %h after a reset in cycle %0d of its write of %h", rdata, k, value));
            irq_enable = rdata[3:0];
            if (kind != 1)
                check_working(1, 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: reset_core
    // ------------------------------------------------------------------------

    task automatic test_reset_core();
        for (int iteration = 0; iteration < 4; iteration++) begin
            int  length;
            real phase;
            configure_random();
            set_peers_random();
            encoder_ready_percent = 100;
            start_traffic(1);
            wait_cycles(random_range(0, 400));
            wait_busy(20000);
            if (!(outstanding_reads >= 2 && cipher.pending.size() > 0))
                fail("no reads and cipher beats outstanding to reset");
            length = (iteration == 0) ? 4 : random_range(4, 40);
            phase  = 0.05 + real'(random32() % 900) / 1000.0;
            $display("RESET rst_n for %0d cycles at phase %0.2f with %0d reads and %0d cipher beats outstanding",
                     length, phase, outstanding_reads, cipher.pending.size());
            #(phase * clk_period);
            pulse_resets(1, 0, length, 0);
            #0.01;
            after_core_reset();
            queue_first_transfers();
            @(posedge rst_n);
            first_read_id();
            wait_first_read(1);
            wait_core_ready();
            wait_drained();
            check_registers();
        end

        set_peers_steady();
        sweep_transfer(0);
        access_after_core_reset();
        configure_random();
        traffic_round(20, 3, 1, 3000, 0, 500, 8000);
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: reset_apb
    // ------------------------------------------------------------------------

    task automatic test_reset_apb();
        configure_random();
        set_peers_random();
        background_stop = 0;
        background_done = 0;
        fork
            begin
                while (!background_stop)
                    traffic_round(20, 3, 1, 3000, 0, 500, 10000);
                background_done = 1;
            end
        join_none

        // presetn in the middle of accesses, random lengths and phases
        for (int iteration = 0; iteration < 6; iteration++) begin
            int  length;
            real phase;
            logic [3:0] value;
            logic [31:0] rdata;
            value  = 4'(random32());
            length = (iteration == 0) ? 4 : random_range(4, 12);
            phase  = 0.05 + real'(random32() % 900) / 1000.0;
            start_write(REG_IRQ_ENABLE, value);
            wait_cycles(random_range(0, 80));
            @(posedge pclk);
            #(phase * 10.0);
            pulse_resets(0, 1, 0, length);
            #0.01;
            first_read_id();
            while (!presetn)
                @(posedge clk);
            wait_first_read(0);
            while (!write_done)
                @(posedge clk);
            apb_read(REG_IRQ_ENABLE, rdata);
            if (rdata != value && rdata != irq_enable)
                fail($sformatf("IRQ_ENABLE %h after presetn, written %h, before %h", rdata, value, irq_enable));
            irq_enable = rdata[3:0];
        end

        sweep_transfer(1);
        background_stop = 1;
        while (!background_done)
            @(posedge clk);
        wait_drained();
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: reset_both
    // ------------------------------------------------------------------------

    task automatic test_reset_both();
        // from random states at the minimum lengths
        for (int iteration = 0; iteration < 6; iteration++) begin
            real phase;
            configure_random();
            set_peers_random();
            if (chance(50)) begin
                start_traffic(1);
                wait_cycles(random_range(0, 3000));
            end else begin
                start_traffic(0);
                wait_cycles(random_range(0, 400));
            end
            // a write that keeps the value, so the model stays exact up to the reset
            if (chance(50)) begin
                int c;
                c = random_range(0, 31);
                start_write(REG_CONFIG + 12'(4 * c), config_value(c), chance(50));
                wait_cycles(random_range(0, 30));
            end
            phase = 0.05 + real'(random32() % 900) / 1000.0;
            @(posedge clk);
            #(phase * clk_period);
            pulse_resets(1, 1, 4, 4);
            #0.01;
            after_core_reset();
            queue_first_transfers();
            first_read_id();
            while (!(rst_n && presetn))
                @(posedge clk);
            wait_first_read(1);
            check_working(1, 1);
        end

        set_peers_steady();
        sweep_transfer(2);
        configure_random();
        traffic_round(20, 3, 1, 3000, 0, 500, 8000);
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: reset_access
    // ------------------------------------------------------------------------

    // A setup phase sampled at one of the first 8 pclk edges after the rst_n release may
    // be refused
    localparam int SERVED_EDGE = 9;

    // Register 0 CONTROL, 1 IRQ_ENABLE, 2 CHANNEL_CONFIG of a random channel, with a value
    // other than its reset value
    function automatic void pick_access(int target, output logic [11:0] address, output logic [31:0] value);
        value = 0;
        case (target)
            0: begin
                address = REG_CONTROL;
                value   = random_range(1, 3);
            end
            1: begin
                address = REG_IRQ_ENABLE;
                value   = random_range(1, 15);
            end
            default: begin
                address      = REG_CONFIG + 12'(4 * random_range(0, 31));
                value[3:0]   = random_range(0, 15);
                value[7:4]   = random_range(0, 15);
                value[11:8]  = random_range(0, 15);
                value[14:12] = random_range(0, 7);
                value[15]    = 1'b1;
            end
        endcase
    endfunction

    function automatic string register_name(logic [11:0] address);
        if (address == REG_CONTROL)
            return "CONTROL";
        if (address == REG_IRQ_ENABLE)
            return "IRQ_ENABLE";
        return $sformatf("CHANNEL_CONFIG[%0d]", (address - REG_CONFIG) / 4);
    endfunction

    function automatic logic [31:0] model_register(logic [11:0] address);
        if (address == REG_CONTROL)
            return numerology;
        if (address == REG_IRQ_ENABLE)
            return irq_enable;
        return config_value((address - REG_CONFIG) / 4);
    endfunction

    function automatic void model_write(logic [11:0] address, logic [31:0] value);
        if (address == REG_CONTROL)
            numerology = value[1:0];
        else if (address == REG_IRQ_ENABLE)
            irq_enable = value[3:0];
        else
            write_config((address - REG_CONFIG) / 4, value);
    endfunction

    // Refused with no effect, or served with its effect
    task automatic judge_write(logic [11:0] address, logic [31:0] value, string place);
        longint unsigned start;
        logic [31:0]     rdata;

        start = cycle;
        while (!write_done && cycle < start + 20000)
            @(posedge clk);
        if (!write_done) begin
            fail($sformatf("%s: write never completed", place));
            finish_run();
        end
        if (write_aborted)
            fail($sformatf("%s: write abandoned", place));
        if (write_slverr && write_rdata != 0)
            fail($sformatf("%s: refused with prdata %h", place, write_rdata));
        if (!write_slverr)
            model_write(address, value);

        wait_core_ready();
        apb_read(address, rdata);
        if (rdata != model_register(address))
            fail($sformatf("%s: pslverr %0d, then reads %h, expected %h", place, write_slverr, rdata,
                           model_register(address)));
    endtask

    // A minimum rst_n pulse placed so that the write's setup phase begins in clk cycle
    // 'offset' after the release, counted as the cycle counter counts
    task automatic write_after_release(int target, int offset, output bit refused);
        logic [11:0]     address;
        logic [31:0]     value;
        real             phase;
        real             now;
        longint          period_ps;
        longint          launch_ps;
        longint          edge_ps;
        int              edges;
        longint unsigned release_cycle;
        string           place;

        pick_access(target, address, value);
        phase     = 0.05 + real'(random32() % 900) / 1000.0;
        period_ps = longint'(clk_period * 1000.0);

        // The time is copied before the arithmetic because Verilator 5.046 gives $realtime
        // inside an expression in whole ns. The master raises psel at the second pclk
        // edge from here.
        @(posedge pclk);
        now        = $realtime;
        launch_ps  = longint'(now * 1000.0) + 20000;
        write_done = 0;
        fork
            begin
                @(posedge pclk);
                @(negedge pclk);
                start_write(address, value);
            end
        join_none

        // clk edges before the launch edge, this one included
        @(posedge clk);
        now     = $realtime;
        edge_ps = longint'(now * 1000.0);
        edges   = int'((launch_ps - edge_ps + period_ps - 1) / period_ps);

        repeat (edges - 1 - offset - 4)
            @(posedge clk);
        #(phase * clk_period);
        pulse_resets(1, 0, 4, 0);
        #0.01;
        after_core_reset();
        @(posedge rst_n);
        release_cycle = cycle;

        while (!write_done)
            @(posedge clk);
        place = $sformatf("%s write of %h starting %0d clk cycles after the rst_n release at cycle %0d",
                          register_name(address), value, apb.started_cycle - release_cycle, release_cycle);
        if (apb.started_cycle - release_cycle != offset)
            fail($sformatf("%s: aimed at %0d cycles", place, offset));
        judge_write(address, value, place);
        refused = write_slverr;
    endtask

    // A minimum rst_n pulse at a random pclk alignment, then a write whose setup phase is
    // sampled at pclk edge 'edge_number' after the release
    task automatic write_at_pclk_edge(int target, int edge_number);
        logic [11:0] address;
        logic [31:0] value;
        real         phase;
        string       place;

        pick_access(target, address, value);
        phase = 0.05 + real'(random32() % 900) / 1000.0;

        @(posedge pclk);
        #(real'(random32() % 10000) / 1000.0);
        @(posedge clk);
        #(phase * clk_period);
        pulse_resets(1, 0, 4, 0);
        #0.01;
        after_core_reset();
        @(posedge rst_n);

        repeat (edge_number - 2)
            @(posedge pclk);
        @(negedge pclk);
        start_write(address, value);
        while (!write_done)
            @(posedge clk);

        place = $sformatf("%s write of %h with its setup phase sampled at pclk edge %0d after the rst_n release",
                          register_name(address), value, edge_number);
        if (write_slverr)
            fail($sformatf("%s: refused", place));
        judge_write(address, value, place);
    endtask

    // Eleven clk periods fall 1 ps short of a pclk period, so the pclk edges slide across
    // the clk period during the run, and the random waits between pulses spread them
    task automatic access_after_core_reset();
        string names [3] = '{"CONTROL", "IRQ_ENABLE", "CHANNEL_CONFIG"};
        string outcomes;
        bit    refused;

        set_peers_steady();
        for (int target = 0; target < 3; target++) begin
            outcomes = "";
            for (int offset = 0; offset <= 12; offset++) begin
                write_after_release(target, offset, refused);
                outcomes = {outcomes, refused ? "R" : "S"};
                wait_cycles(random_range(0, 2500));
            end
            $display("ACCESS %s written 0 to 12 clk cycles after the rst_n release: %s (R refused, S served)",
                     names[target], outcomes);
        end

        // later writes are served
        for (int n = 0; n < 12; n++) begin
            write_at_pclk_edge(n % 3, SERVED_EDGE);
            wait_cycles(random_range(0, 2500));
        end
    endtask

    task automatic test_reset_access();
        access_after_core_reset();
        check_working(1, 1);
    endtask

    // ------------------------------------------------------------------------
    // Test: fill_count
    // ------------------------------------------------------------------------

    task automatic test_fill_count();
        int sizes [7] = '{100, 1, 31, 32, 33, 64, 65};
        set_peers_steady();

        // empty queues: BSR and padding only
        foreach (sizes[i])
            add_grant(sizes[i], 1);
        wait_drained();

        // forty-byte PDUs close 1.31 ring beats each
        set_channel(4, 15, 0, 0, 2, 1);
        for (int k = 0; k < 14; k++)
            add_descriptor(4, random_address(40, 0), 40);
        wait_descriptors();
        add_grant(14 * 42, 1);
        wait_drained();
        for (int k = 0; k < 14; k++)
            add_descriptor(4, random_address(40, 0), 40);
        wait_descriptors();
        add_grant(5 * 42 + 1, 1);
        add_grant(4 * 42 + 2, 1);
        add_grant(5 * 42 + 37, 1);
        wait_drained();

        // a 100 KB TB with 2 KB of data
        set_channel(7, 15, 0, 1, 3, 1);
        for (int k = 0; k < 8; k++)
            add_descriptor(7, random_address(256, 0), 256);
        wait_descriptors();
        add_grant(102400, 1);
        wait_drained();

        // no beat may follow
        wait_cycles(400);
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: offsets
    // ------------------------------------------------------------------------

    // Covers every running offset at the start of a PDU's payload against every
    // last-beat length. Channels 0 to 7 of a shuffled order carry priorities 0 to 7
    // with an infinite bucket, so each TB takes its PDUs in list order.
    task automatic test_offsets();
        bit covered [32][33];
        int covered_count;
        int channel_of [8];
        int permutation [32];

        set_peers_steady();
        axi_latency_max = 40;
        for (int c = 0; c < 32; c++)
            permutation[c] = c;
        for (int c = 31; c > 0; c--) begin
            int j;
            int t;
            j = random_range(0, c);
            t = permutation[c];
            permutation[c] = permutation[j];
            permutation[j] = t;
        end
        for (int k = 0; k < 8; k++) begin
            channel_of[k] = permutation[k];
            set_channel(channel_of[k], 15, 0, k, k, 1);
        end
        covered_count = 0;

        for (int batch = 0; batch < 24 && covered_count < 1024; batch++) begin
            int lengths [112];
            int tb_sizes [$];
            int position;
            int cursor;
            int tb_total;
            int tb_left;

            position = 0;
            while (position < 112) begin
                tb_left  = random_range(1, 20);
                cursor   = 0;
                tb_total = 0;
                while (tb_left > 0 && position < 112) begin
                    int offset;
                    int choices [$];
                    int last_length;
                    offset = (cursor + 2) % 32;
                    for (int r = 1; r <= 32; r++)
                        if (!covered[offset][r])
                            choices.push_back(r);
                    if (choices.size() == 0)
                        for (int r = 1; r <= 32; r++) begin
                            int next;
                            next = (offset + r + 2) % 32;
                            for (int q = 1; q <= 32; q++)
                                if (!covered[next][q]) begin
                                    choices.push_back(r);
                                    break;
                                end
                        end
                    last_length = (choices.size() > 0) ? choices[random32() % choices.size()] : random_range(1, 32);
                    if (!covered[offset][last_length]) begin
                        covered[offset][last_length] = 1;
                        covered_count++;
                    end
                    lengths[position] = last_length + 32 * random_range(0, 2);
                    cursor   = (offset + lengths[position]) % 32;
                    tb_total += 2 + lengths[position];
                    position++;
                    tb_left--;
                end
                // two spare bytes never admit another PDU, so the TB keeps its list
                if (position < 112)
                    tb_total += random_range(0, 4) / 2 * (random32() % 2);
                else
                    tb_total += random_range(0, 40);
                tb_sizes.push_back(tb_total);
            end

            for (int i = 0; i < 112; i++)
                add_descriptor(channel_of[i / 14], random_address(lengths[i], 0), lengths[i]);
            wait_descriptors();
            foreach (tb_sizes[i])
                add_grant(tb_sizes[i], random_range(0, 2));
            wait_drained();
        end
        $display("OFFSETS %0d of 1024 offset and last-beat pairs covered", covered_count);
        if (covered_count < 1024)
            fail("offset coverage incomplete");

        // TB-end double close and short tails
        add_descriptor(channel_of[0], random_address(63, 0), 63);
        add_descriptor(channel_of[1], random_address(31, 0), 31);
        add_descriptor(channel_of[2], random_address(32, 0), 32);
        add_descriptor(channel_of[3], random_address(30, 0), 30);
        wait_descriptors();
        add_grant(65, 1);
        add_grant(33, 1);
        add_grant(34, 1);
        add_grant(35, 1);
        wait_drained();
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: ring_full
    // ------------------------------------------------------------------------

    // Ring beats that the accepted cipher beats and inserted bytes have closed
    function automatic int assembled_beats();
        int available;
        int beats;
        available = cipher_log.size();
        beats     = 0;
        foreach (expected_queue[t]) begin
            Plan plan;
            int  position;
            bit  complete;
            plan     = expected_queue[t].plan;
            position = 0;
            complete = 1;
            foreach (plan.items[i]) begin
                if (plan.items[i].kind == ITEM_SDU) begin
                    int needed;
                    needed = (plan.items[i].length + 31) / 32;
                    if (available >= needed) begin
                        available -= needed;
                        position  += plan.items[i].header_bytes + plan.items[i].length;
                    end else begin
                        position += plan.items[i].header_bytes + 32 * available;
                        complete  = 0;
                        break;
                    end
                end else begin
                    position += plan.items[i].length;
                end
            end
            if (complete) begin
                beats += (plan.tb_bytes + 31) / 32;
            end else begin
                beats += position / 32;
                break;
            end
        end
        return beats;
    endfunction

    bit full_seen_9;
    int accepted_at_full;

    always @(posedge clk)
        if (rst_n && descriptor_full[9] && trust_full[9] && !full_seen_9) begin
            full_seen_9      = 1;
            accepted_at_full = descriptors_accepted;
        end

    task automatic test_ring_full();
        longint unsigned start;
        int              stalled;
        int              held;
        int              count_9;

        // staging ring filled by a stalled encoder
        set_peers_steady();
        for (int c = 16; c < 32; c++) begin
            set_channel(c, 15, 0, random_range(0, 3), 0, 1);
            for (int k = 0; k < 14; k++) begin
                int length;
                length = random_range(1000, 1500);
                add_descriptor(c, random_address(length, chance(50)), length);
            end
        end
        wait_descriptors();
        encoder_hold = 1;
        for (int n = 0; n < 4; n++)
            add_grant(16000, 1);
        start   = cycle;
        stalled = 0;
        while (stalled < 300 && cycle < start + 60000) begin
            @(posedge clk);
            stalled = (cipher_in_valid && !cipher_in_ready) ? stalled + 1 : 0;
        end
        held = assembled_beats();
        $display("RING %0d beats closed with the encoder stalled", held);
        if (stalled < 300)
            fail("cipher_in never stalled on a full ring");
        if (held < 1016 || held > 1040)
            fail($sformatf("%0d beats closed into a 1,024-beat ring before the packer stalled", held));
        encoder_hold = 0;
        wait_drained();
        check_registers();

        // back-to-back descriptors for one channel with the scheduler idle
        set_channel(3, 15, 0, 15, 0, 0);
        trust_full[3]     = 1;
        descriptor_sticky = 1;
        for (int k = 0; k < 20; k++)
            add_descriptor(3, random_address(100, 0), 100);
        wait_cycles(300);
        $display("FULL channel 3 holds %0d descriptors from a back-to-back producer", queue[3].size());
        if (drop_count != 0 || queue[3].size() > 16)
            fail($sformatf("back-to-back producer: %0d drops, channel 3 holds %0d", drop_count, queue[3].size()));
        descriptor_queue[3].delete();
        descriptor_sticky = 0;
        trust_full[3]     = 0;

        // one descriptor ring full while the others flow
        for (int c = 0; c < 32; c++)
            if (c != 9)
                random_channel(c, 100);
        set_channel(9, 15, 0, 0, 1, 1);
        set_peers_random();
        encoder_ready_percent = 100;
        exact_mode  = 0;
        trust_full[9] = 1;
        descriptor_sticky = 1;
        full_seen_9 = 0;
        for (int k = 0; k < 20; k++)
            add_descriptor(9, random_address(3000, 0), 3000);
        background_stop = 0;
        fork
            while (!background_stop) begin
                if (grant_queue.size() < 2)
                    add_grant(random_range(1600, 2900), random_range(0, 3));
                @(posedge clk);
            end
        join_none
        for (int n = 0; n < 150; n++) begin
            int channel;
            int length;
            channel = random_range(0, 31);
            if (channel != 9 && room(channel) > 0) begin
                length = random_range(30, 900);
                add_descriptor(channel, random_address(length, 0), length);
            end
            if (chance(30))
                wait_cycles(random_range(1, 20));
        end
        start = cycle;
        while (!(full_seen_9 && descriptors_accepted > accepted_at_full + 20) && cycle < start + 40000)
            @(posedge clk);
        wait_cycles(100);
        count_9 = queue[9].size();
        $display("FULL channel 9 holds %0d descriptors, %0d others accepted after its flag",
                 count_9, descriptors_accepted - accepted_at_full);
        if (!full_seen_9)
            fail("descriptor_full[9] never seen");
        if (count_9 < 14 || count_9 > 16)
            fail($sformatf("channel 9 holds %0d descriptors after the producer stopped", count_9));
        if (descriptors_accepted <= accepted_at_full + 20)
            fail("other channels blocked while channel 9 is full");
        if (drop_count != 0)
            fail("descriptor dropped although the producer honoured descriptor_full");

        descriptor_sticky = 0;

        // a descriptor for a full ring is taken and dropped
        descriptor_queue[9].delete();
        for (int k = count_9; k < 17; k++)
            add_descriptor(9, random_address(3000, 0), 3000, 1);
        wait_descriptors();
        if (drop_count != 1 || queue[9].size() != 16)
            fail($sformatf("after forcing: %0d drops, channel 9 holds %0d", drop_count, queue[9].size()));
        background_stop = 1;
        wait_drained();
        exact_mode = 1;
        resync_buckets();
        check_registers();

        // the full ring drains in order
        trust_full[9] = 0;
        add_grant(16 * 3003 + 40, 1);
        wait_drained();
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: buckets
    // ------------------------------------------------------------------------

    task automatic check_buckets(int channels [$]);
        foreach (channels[i])
            apb_check(REG_BUCKET + 12'(4 * channels[i]), bucket_value(channels[i]));
    endtask

    task automatic test_buckets();
        int watched [$] = '{2, 5, 10, 11, 12, 13, 14};
        int elapsed [$] = '{1, 100, 65535, 0, 7, 3000};
        int locked_out [$] = '{16, 17, 18, 19};
        bit served;

        set_peers_steady();
        set_numerology(0);

        // small bucket under a backlogged higher priority
        set_channel(2, 2, 0, 0, 3, 1);
        set_channel(5, 1, 0, 1, 2, 1);
        for (int k = 0; k < 14; k++) begin
            add_descriptor(2, random_address(1500, 1), 1500);
            add_descriptor(5, random_address(1500, 1), 1500);
        end
        wait_descriptors();
        add_grant(3, 0);
        wait_drained();
        for (int n = 0; n < 3; n++) begin
            picked_items.delete();
            add_grant(4000, 250);
            wait_drained();
            served = 0;
            foreach (picked_items[i])
                if (picked_items[i].kind == ITEM_SDU && picked_items[i].channel == 5)
                    served = 1;
            if (!served)
                fail("channel 5 with a positive small bucket not served in round 1");
        end
        check_buckets(watched);

        // largest codes and the infinite rate
        set_channel(10, 14, 8, 15, 0, 1);
        set_channel(11, 14, 15, 15, 0, 1);
        set_channel(12, 15, 3, 15, 0, 1);
        set_channel(13, 13, 6, 15, 0, 1);
        set_channel(14, 14, 9, 15, 0, 0);
        for (int mu = 0; mu < 4; mu++) begin
            set_numerology(mu);
            foreach (elapsed[i]) begin
                add_grant(8, elapsed[i]);
                wait_drained();
                check_buckets(watched);
            end
        end

        // slot count wraps from 65,535 to 0
        set_numerology(random_range(0, 3));
        add_grant(8, (65530 - slot_now) & 16'hFFFF);
        add_grant(8, 5);
        add_grant(8, 1);
        add_grant(8, 4);
        wait_drained();
        check_buckets(watched);

        // write one to bit 16 clears a bucket
        set_channel(10, 14, 8, 15, 0, 1, 1);
        check_buckets(watched);
        apb_check(REG_CONFIG + 12'(40), config_value(10));

        // grants that wait for the token store while CHANNEL_CONFIG writes hold it
        set_numerology(0);
        foreach (locked_out[i])
            set_channel(locked_out[i], 3 + i, 8, 4, 0, 1, 1);
        background_stop = 0;
        background_done = 0;
        fork
            begin
                while (!background_stop) begin
                    int c;
                    c = locked_out[random_range(0, 3)];
                    apb_write(REG_CONFIG + 12'(4 * c), config_value(c));
                end
                background_done = 1;
            end
        join_none
        for (int n = 0; n < 60; n++) begin
            add_grant(8, random_range(1, 6));
            wait_cycles(random_range(0, 160));
        end
        wait_drained();
        background_stop = 1;
        while (!background_done)
            @(posedge clk);
        check_buckets(locked_out);

        // rotation among equal priorities, in both rounds
        set_channel(2, 2, 0, 0, 3, 0);
        set_channel(5, 1, 0, 1, 2, 0);
        for (int c = 20; c < 26; c++) begin
            set_channel(c, (c < 23) ? 0 : 15, 0, 3, c % 8, 1);
            for (int k = 0; k < 8; k++)
                add_descriptor(c, random_address(100, 0), 100);
        end
        wait_descriptors();
        for (int n = 0; n < 18; n++)
            add_grant(random_range(206, 320), random_range(0, 2));
        wait_drained();
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Test: backpressure
    // ------------------------------------------------------------------------

    task automatic test_backpressure();
        configure_random();
        background_stop = 0;
        background_done = 0;
        fork
            begin
                while (!background_stop) begin
                    int c;
                    c = random_range(0, 31);
                    apb_check(REG_CONFIG + 12'(4 * c), config_value(c));
                    apb_check(REG_CONTROL, numerology);
                    wait_pclk(random_range(0, 20));
                end
                background_done = 1;
            end
        join_none

        for (int round = 0; round < 6; round++) begin
            set_peers_random();
            arready_percent          = random_range(20, 70);
            cipher_out_ready_percent = random_range(20, 70);
            cipher_gap_percent       = random_range(20, 60);
            encoder_ready_percent    = random_range(20, 70);
            grant_gap_percent        = random_range(0, 50);
            descriptor_gap_percent   = random_range(0, 50);
            traffic_round(random_range(20, 35), random_range(3, 5), 1, 3000, chance(30), 1, 12000);
        end
        overlapped_round(40, 10, 1, 3000, 1, 8000);
        background_stop = 1;
        while (!background_done)
            @(posedge clk);
        resync_buckets();
        traffic_round(20, 3, 1, 3000, 0, 1, 8000);
        grant_gap_percent      = 0;
        descriptor_gap_percent = 0;
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        rst_n     = 1'b0;
        presetn   = 1'b0;
        scan_en   = 1'b0;
        test_mode = 1'b0;
        scan_in   = '0;
        apb_lock             = 0;
        first_reset_done     = 0;
        first_reset_edges    = 0;
        first_presetn_edges  = 0;
        background_stop      = 0;
        background_done      = 0;
        full_seen_9          = 0;
        status_base_error    = 0;
        status_base_protocol = 0;
        status_base_drop     = 0;
        status_base_mismatch = 0;
        slot_now             = 0;
        last_progress        = 0;
        core_run_cycles      = 0;
        ready_seen           = 0;
        ar_waiting           = 0;
        cipher_waiting       = 0;
        encoder_waiting      = 0;
        for (int c = 0; c < 32; c++)
            trust_full[c] = 0;
        core_reset();
        #0.002;
        clk_period = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0;
        irq_enable = 0;
        exact_mode = 1;
        error_permille = 0;
        error_seed = random32();
        set_peers_steady();
        #(20.0 * clk_period + 0.3);
        rst_n = 1'b1;
        #(43.0);
        presetn = 1'b1;
        first_reset_done = 1;
        wait_core_ready();
        $display("RUN test %s seed %0d period %0.3f ns pclk phase %0.3f ns", test_name, seed, clk_period, pclk_phase_ns);

        case (test_name)
            "workload":     test_workload();
            "traffic":      test_traffic();
            "axi_errors":   test_axi_errors();
            "apb_traffic":  test_apb_traffic();
            "reset_core":   test_reset_core();
            "reset_apb":    test_reset_apb();
            "reset_both":   test_reset_both();
            "reset_access": test_reset_access();
            "fill_count":   test_fill_count();
            "offsets":      test_offsets();
            "ring_full":    test_ring_full();
            "buckets":      test_buckets();
            "backpressure": test_backpressure();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        wait_drained();
        finish_run();
    end

endmodule
