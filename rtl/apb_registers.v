// ----------------------------------------------------------------------------
// apb_registers.v  APB slave, register file and clock-domain handshake
// ----------------------------------------------------------------------------

module apb_registers (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        scan_en,

    input  wire        pclk,
    input  wire        presetn_sync,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        apb_irq,

    output wire        token_valid,
    input  wire        token_ready,
    output wire        token_write,
    output wire [1:0]  token_kind,
    output wire [4:0]  token_channel,
    output wire [15:0] token_config,
    input  wire [45:0] token_rdata,

    output wire [4:0]  queue_channel,
    input  wire [20:0] queue_bytes,
    input  wire [4:0]  queue_count,

    output wire [1:0]  mu,

    input  wire        grant_event,
    input  wire        pick_event,
    input  wire        axi_error_event,
    input  wire        axi_protocol_event,
    input  wire        descriptor_drop_event,
    input  wire        cipher_mismatch_event
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [31:0] ID_VALUE = 32'h554C4D01;

    localparam [1:0] APB_RELEASE = 2'd0;
    localparam [1:0] APB_IDLE    = 2'd1;
    localparam [1:0] APB_WAIT    = 2'd2;
    localparam [1:0] APB_CONFIRM = 2'd3;

    localparam [2:0] CORE_WAIT_LOW = 3'd0;
    localparam [2:0] CORE_IDLE     = 3'd1;
    localparam [2:0] CORE_CONFIRM  = 3'd2;
    localparam [2:0] CORE_EXECUTE  = 3'd3;
    localparam [2:0] CORE_TOKEN    = 3'd4;
    localparam [2:0] CORE_QUEUE    = 3'd5;
    localparam [2:0] CORE_ACK      = 3'd6;

    localparam [1:0] TOKEN_KEEP  = 2'd0;
    localparam [1:0] TOKEN_CLEAR = 2'd1;
    localparam [1:0] TOKEN_READ  = 2'd2;

    // Core counts as in reset for this many cycles after rst_sync_n rises,
    // so that a reset of four clk cycles stays visible to the pclk side.
    localparam [5:0] STARTUP_CYCLES = 6'd40;

    // ------------------------------------------------------------------------
    // Crossing signals
    // ------------------------------------------------------------------------

    reg         request;
    reg  [9:0]  hold_address;
    reg         hold_write;
    reg  [31:0] hold_wdata;

    reg         acknowledge;
    reg         core_active;
    reg         core_up;
    reg  [31:0] response_data;
    reg         response_error;
    reg         irq_level;

    wire        request_sync;
    wire        acknowledge_sync;
    wire        core_active_sync;
    wire        core_up_sync;
    wire        irq_sync;

    ulmac_sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (clk),
        .reset_n  (rst_sync_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    ulmac_sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (pclk),
        .reset_n  (presetn_sync),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    ulmac_sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_active_sync (
        .clk      (pclk),
        .reset_n  (presetn_sync),
        .data_in  (core_active),
        .data_out (core_active_sync)
    );

    // Starts at 1 after presetn so that no access is refused before the
    // synchronizer holds the real core state
    ulmac_sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_core_up_sync (
        .clk      (pclk),
        .reset_n  (presetn_sync),
        .data_in  (core_up),
        .data_out (core_up_sync)
    );

    ulmac_sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_irq_sync (
        .clk      (pclk),
        .reset_n  (presetn_sync),
        .data_in  (irq_level),
        .data_out (irq_sync)
    );

    // ------------------------------------------------------------------------
    // APB side (pclk)
    // ------------------------------------------------------------------------

    reg  [1:0]  apb_state;
    reg  [1:0]  confirm_count;
    reg         pready_q;
    reg         pslverr_q;
    reg  [31:0] prdata_q;
    reg         response_error_q;

    wire        pending;
    wire        clean;
    wire        start;
    wire        hold_gclk;

    assign pending = apb_psel & !pready_q;
    assign clean   = !acknowledge_sync & !core_active_sync;
    assign start   = (apb_state == APB_IDLE) & pending & core_up_sync;

    always @(posedge pclk) begin
        if (!presetn_sync) begin
            apb_state     <= APB_RELEASE;
            confirm_count <= 2'd0;
            request       <= 1'b0;
            pready_q      <= 1'b0;
            pslverr_q     <= 1'b0;
            prdata_q      <= 32'd0;
            response_error_q <= 1'b0;
        end else begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            case (apb_state)

                // Previous handshake must be fully closed
                APB_RELEASE: begin
                    if (pending && !core_up_sync) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= 32'd0;
                    end
                    if (clean)
                        apb_state <= APB_IDLE;
                end

                APB_IDLE: begin
                    if (pending && !core_up_sync) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= 32'd0;
                    end else if (start) begin
                        request   <= 1'b1;
                        apb_state <= APB_WAIT;
                    end
                end

                APB_WAIT: begin
                    if (!core_up_sync) begin
                        request   <= 1'b0;
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= 32'd0;
                        apb_state <= APB_RELEASE;
                    end else if (acknowledge_sync) begin
                        request          <= 1'b0;
                        prdata_q         <= response_error ? 32'd0 : response_data;
                        response_error_q <= response_error;
                        confirm_count    <= 2'd0;
                        apb_state        <= APB_CONFIRM;
                    end
                end

                // A core reset that began before the capture reaches
                // core_up_sync within three pclk edges, so the response is
                // held that long and replaced by an error if it shows.
                default: begin
                    confirm_count <= confirm_count + 2'd1;
                    if (!core_up_sync) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= 32'd0;
                        apb_state <= APB_RELEASE;
                    end else if (confirm_count == 2'd2) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= response_error_q;
                        apb_state <= APB_RELEASE;
                    end
                end

            endcase
        end
    end

    ulmac_clock_gate u_hold_gate (
        .clk     (pclk),
        .enable  (start | ~presetn_sync),
        .scan_en (scan_en),
        .gclk    (hold_gclk)
    );

    always @(posedge hold_gclk) begin
        if (!presetn_sync) begin
            hold_address <= 10'd0;
            hold_write   <= 1'b0;
            hold_wdata   <= 32'd0;
        end else begin
            hold_address <= apb_paddr[11:2];
            hold_write   <= apb_pwrite;
            hold_wdata   <= apb_pwdata;
        end
    end

    assign apb_pready  = pready_q & presetn_sync;
    assign apb_pslverr = pslverr_q & presetn_sync;
    assign apb_prdata  = prdata_q;
    assign apb_irq     = irq_sync;

    // ------------------------------------------------------------------------
    // Core side (clk)
    // ------------------------------------------------------------------------

    reg  [2:0]  core_state;
    reg  [1:0]  core_confirm;
    reg  [5:0]  startup_count;
    reg  [9:0]  access_address;
    reg         access_write;
    reg  [31:0] access_wdata;
    reg         token_valid_q;
    reg  [4:0]  queue_channel_q;

    reg  [1:0]  control_mu;
    reg  [3:0]  status;
    reg  [3:0]  irq_enable;
    reg  [31:0] grant_count;
    reg  [31:0] pdu_count;
    reg  [31:0] axi_error_count;
    reg  [31:0] drop_count;

    reg  [31:0] read_value;
    reg         access_error;

    wire        select_id;
    wire        select_control;
    wire        select_status;
    wire        select_irq_enable;
    wire        select_grant_count;
    wire        select_pdu_count;
    wire        select_axi_error_count;
    wire        select_drop_count;
    wire        select_config;
    wire        select_bucket;
    wire        select_queue;
    wire        execute;
    wire        write_control;
    wire        write_status;
    wire        write_irq_enable;
    wire [3:0]  status_events;
    wire [3:0]  status_clear;
    wire [31:0] config_value;
    wire [31:0] bucket_value;
    wire [31:0] queue_value;
    wire        access_gclk;
    wire        response_gclk;
    wire        response_load;

    // Register decode on paddr[11:2]
    assign select_id              = access_address == 10'h000;
    assign select_control         = access_address == 10'h001;
    assign select_status          = access_address == 10'h002;
    assign select_irq_enable      = access_address == 10'h003;
    assign select_grant_count     = access_address == 10'h004;
    assign select_pdu_count       = access_address == 10'h005;
    assign select_axi_error_count = access_address == 10'h006;
    assign select_drop_count      = access_address == 10'h007;
    assign select_config          = access_address[9:5] == 5'h02;
    assign select_bucket          = access_address[9:5] == 5'h03;
    assign select_queue           = access_address[9:5] == 5'h04;

    assign execute          = core_state == CORE_EXECUTE;
    assign write_control    = execute & access_write & select_control;
    assign write_status     = execute & access_write & select_status;
    assign write_irq_enable = execute & access_write & select_irq_enable;

    assign status_events = {cipher_mismatch_event, descriptor_drop_event, axi_protocol_event, axi_error_event};
    assign status_clear  = write_status ? access_wdata[3:0] : 4'd0;

    assign config_value = {16'd0,
                           token_rdata[42],
                           token_rdata[41:39],
                           token_rdata[38:35],
                           token_rdata[34:31],
                           token_rdata[30:27]};
    assign bucket_value = {{5{token_rdata[26]}}, token_rdata[26:0]};
    assign queue_value  = {3'd0, queue_count, 3'd0, queue_bytes};

    // Immediate registers
    always @(*) begin
        read_value   = 32'd0;
        access_error = 1'b0;
        if (select_id) begin
            read_value   = ID_VALUE;
            access_error = access_write;
        end else if (select_control) begin
            read_value = {30'd0, control_mu};
        end else if (select_status) begin
            read_value = {28'd0, status};
        end else if (select_irq_enable) begin
            read_value = {28'd0, irq_enable};
        end else if (select_grant_count) begin
            read_value   = grant_count;
            access_error = access_write;
        end else if (select_pdu_count) begin
            read_value   = pdu_count;
            access_error = access_write;
        end else if (select_axi_error_count) begin
            read_value   = axi_error_count;
            access_error = access_write;
        end else if (select_drop_count) begin
            read_value   = drop_count;
            access_error = access_write;
        end else if (select_config) begin
            access_error = 1'b0;
        end else begin
            access_error = access_write | !(select_bucket | select_queue);
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            core_state      <= CORE_WAIT_LOW;
            core_confirm    <= 2'd0;
            core_active     <= 1'b1;
            acknowledge     <= 1'b0;
            startup_count   <= 6'd0;
            core_up         <= 1'b0;
            token_valid_q   <= 1'b0;
            queue_channel_q <= 5'd0;
            response_error  <= 1'b0;
        end else begin
            if (startup_count != STARTUP_CYCLES)
                startup_count <= startup_count + 6'd1;
            core_up <= startup_count == STARTUP_CYCLES;

            case (core_state)

                // Held until the start-up count ends. The APB side sees
                // core_up low before then and drops any request that it
                // raised on a stale core_up, so no refused access is served.
                CORE_WAIT_LOW: begin
                    if (core_up && !request_sync) begin
                        core_active <= 1'b0;
                        core_state  <= CORE_IDLE;
                    end
                end

                CORE_IDLE: begin
                    if (request_sync) begin
                        core_active  <= 1'b1;
                        core_confirm <= 2'd0;
                        core_state   <= CORE_CONFIRM;
                    end
                end

                // The request must stay high for three edges after the
                // capture, which rules out hold registers cleared by presetn
                // during the capture.
                CORE_CONFIRM: begin
                    core_confirm <= core_confirm + 2'd1;
                    if (!request_sync)
                        core_state <= CORE_WAIT_LOW;
                    else if (core_confirm == 2'd2)
                        core_state <= CORE_EXECUTE;
                end

                CORE_EXECUTE: begin
                    response_error <= access_error;
                    if (access_error) begin
                        core_state <= CORE_ACK;
                    end else if (select_config || select_bucket) begin
                        token_valid_q <= 1'b1;
                        core_state    <= CORE_TOKEN;
                    end else if (select_queue) begin
                        queue_channel_q <= access_address[4:0];
                        core_confirm    <= 2'd0;
                        core_state      <= CORE_QUEUE;
                    end else begin
                        core_state <= CORE_ACK;
                    end
                end

                CORE_TOKEN: begin
                    if (token_ready) begin
                        token_valid_q <= 1'b0;
                        core_state    <= CORE_ACK;
                    end
                end

                CORE_QUEUE: begin
                    core_confirm <= core_confirm + 2'd1;
                    if (core_confirm == 2'd1)
                        core_state <= CORE_ACK;
                end

                default: begin
                    acknowledge <= request_sync;
                    if (!request_sync) begin
                        core_active <= 1'b0;
                        core_state  <= CORE_IDLE;
                    end
                end

            endcase
        end
    end

    ulmac_clock_gate u_access_gate (
        .clk     (clk),
        .enable  (((core_state == CORE_IDLE) & request_sync) | ~rst_sync_n),
        .scan_en (scan_en),
        .gclk    (access_gclk)
    );

    always @(posedge access_gclk) begin
        if (!rst_sync_n) begin
            access_address <= 10'd0;
            access_write   <= 1'b0;
            access_wdata   <= 32'd0;
        end else begin
            access_address <= hold_address;
            access_write   <= hold_write;
            access_wdata   <= hold_wdata;
        end
    end

    // Response word
    assign response_load = execute |
                           ((core_state == CORE_TOKEN) & token_ready) |
                           ((core_state == CORE_QUEUE) & (core_confirm == 2'd1));

    ulmac_clock_gate u_response_gate (
        .clk     (clk),
        .enable  (response_load | ~rst_sync_n),
        .scan_en (scan_en),
        .gclk    (response_gclk)
    );

    always @(posedge response_gclk) begin
        if (!rst_sync_n)
            response_data <= 32'd0;
        else if (core_state == CORE_TOKEN)
            response_data <= select_bucket ? bucket_value : config_value;
        else if (core_state == CORE_QUEUE)
            response_data <= queue_value;
        else
            response_data <= read_value;
    end

    // ------------------------------------------------------------------------
    // Control, status and interrupt
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            control_mu <= 2'd0;
            status     <= 4'd0;
            irq_enable <= 4'd0;
            irq_level  <= 1'b0;
        end else begin
            if (write_control)
                control_mu <= access_wdata[1:0];
            if (write_irq_enable)
                irq_enable <= access_wdata[3:0];
            status    <= (status & ~status_clear) | status_events;
            irq_level <= |(status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    wire grant_gclk;
    wire pdu_gclk;
    wire axi_error_gclk;
    wire drop_gclk;

    ulmac_clock_gate u_grant_count_gate (
        .clk     (clk),
        .enable  (grant_event | ~rst_sync_n),
        .scan_en (scan_en),
        .gclk    (grant_gclk)
    );

    always @(posedge grant_gclk) begin
        if (!rst_sync_n)
            grant_count <= 32'd0;
        else
            grant_count <= grant_count + 32'd1;
    end

    ulmac_clock_gate u_pdu_count_gate (
        .clk     (clk),
        .enable  (pick_event | ~rst_sync_n),
        .scan_en (scan_en),
        .gclk    (pdu_gclk)
    );

    always @(posedge pdu_gclk) begin
        if (!rst_sync_n)
            pdu_count <= 32'd0;
        else
            pdu_count <= pdu_count + 32'd1;
    end

    ulmac_clock_gate u_axi_error_count_gate (
        .clk     (clk),
        .enable  (axi_error_event | ~rst_sync_n),
        .scan_en (scan_en),
        .gclk    (axi_error_gclk)
    );

    always @(posedge axi_error_gclk) begin
        if (!rst_sync_n)
            axi_error_count <= 32'd0;
        else
            axi_error_count <= axi_error_count + 32'd1;
    end

    ulmac_clock_gate u_drop_count_gate (
        .clk     (clk),
        .enable  (descriptor_drop_event | ~rst_sync_n),
        .scan_en (scan_en),
        .gclk    (drop_gclk)
    );

    always @(posedge drop_gclk) begin
        if (!rst_sync_n)
            drop_count <= 32'd0;
        else
            drop_count <= drop_count + 32'd1;
    end

    // ------------------------------------------------------------------------
    // Token store and queue requests
    // ------------------------------------------------------------------------

    // The transfer starts in its setup phase, so penable is not needed
    wire unused_inputs;

    assign unused_inputs = &{1'b0, access_wdata[31:17], apb_penable, apb_paddr[1:0], token_rdata[45:43]};

    assign token_valid   = token_valid_q;
    assign token_write   = access_write;
    assign token_kind    = !access_write    ? TOKEN_READ :
                           access_wdata[16] ? TOKEN_CLEAR :
                                              TOKEN_KEEP;
    assign token_channel = access_address[4:0];
    assign token_config  = access_wdata[15:0];
    assign queue_channel = queue_channel_q;
    assign mu            = control_mu;

endmodule
