module apb_registers (
    input  logic        pclk,
    input  logic        apb_reset_n,
    input  logic        clk,
    input  logic        core_reset_n,
    input  logic        test_mode,

    input  logic [11:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    input  logic [2:0]  pprot,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    output logic        config_valid,
    output logic        config_enable,
    output logic [17:0] config_color,
    output logic [7:0]  config_threshold,
    output logic [3:0]  config_limit,
    output logic [2:0]  config_lock,

    input  logic        status_bad_path,
    input  logic        status_active_enable,
    input  logic [7:0]  status_overruns,
    input  logic [7:0]  status_truncations,
    input  logic [15:0] status_windows,
    input  logic [2:0]  status_lock
);

    localparam logic [11:0] ADDRESS_CONTROL   = 12'h000;
    localparam logic [11:0] ADDRESS_COLOR     = 12'h004;
    localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
    localparam logic [11:0] ADDRESS_LIMIT     = 12'h00C;
    localparam logic [11:0] ADDRESS_STATUS    = 12'h010;
    localparam logic [11:0] ADDRESS_WINDOWS   = 12'h014;
    localparam logic [11:0] ADDRESS_ID        = 12'h018;
    localparam logic [31:0] ID_VALUE          = 32'h41424405;

    // configuration word: sector lock, enable, color codes, threshold, limit
    localparam int CONFIG_WIDTH = 34;

    // status word: sector lock of the window in process, bad path, active enable, overruns, truncations,
    // windows
    localparam int STATUS_WIDTH = 37;

    // handshake levels and their synchronized copies
    logic config_request;
    logic config_request_seen;
    logic config_acknowledge;
    logic config_acknowledge_seen;
    logic status_request;
    logic status_request_seen;
    logic status_acknowledge;
    logic status_acknowledge_seen;
    logic core_running;
    logic core_running_seen;

    synchronizer u_config_request_sync (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .data_in  (config_request),
        .data_out (config_request_seen)
    );

    synchronizer u_config_acknowledge_sync (
        .clk      (pclk),
        .reset_n  (apb_reset_n),
        .data_in  (config_acknowledge),
        .data_out (config_acknowledge_seen)
    );

    synchronizer u_status_request_sync (
        .clk      (pclk),
        .reset_n  (apb_reset_n),
        .data_in  (status_request),
        .data_out (status_request_seen)
    );

    synchronizer u_status_acknowledge_sync (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_seen)
    );

    synchronizer u_core_running_sync (
        .clk      (pclk),
        .reset_n  (apb_reset_n),
        .data_in  (core_running),
        .data_out (core_running_seen)
    );

    // apb decode
    logic setup_phase;
    logic write_access;
    logic address_mapped;
    logic address_read_only;
    logic [31:0] read_value;

    assign setup_phase = psel && !(penable && pready);
    assign write_access = psel && penable && pready && pwrite;

    always_comb begin
        case (paddr)
            ADDRESS_CONTROL, ADDRESS_COLOR, ADDRESS_THRESHOLD, ADDRESS_LIMIT: begin
                address_mapped = 1'b1;
                address_read_only = 1'b0;
            end
            ADDRESS_STATUS, ADDRESS_WINDOWS, ADDRESS_ID: begin
                address_mapped = 1'b1;
                address_read_only = 1'b1;
            end
            default: begin
                address_mapped = 1'b0;
                address_read_only = 1'b0;
            end
        endcase
    end

    // shadow registers
    logic shadow_enable;
    logic [17:0] shadow_color;
    logic [7:0] shadow_threshold;
    logic [3:0] shadow_limit;
    logic [2:0] shadow_lock;
    logic control_write;
    logic enable_next;
    logic [2:0] lock_next;
    logic commit;

    assign control_write = write_access && (paddr == ADDRESS_CONTROL);
    assign enable_next = pstrb[0] ? pwdata[0] : shadow_enable;
    assign lock_next = pstrb[2] ? pwdata[18:16] : shadow_lock;
    assign commit = control_write && pstrb[1] && pwdata[8];

    always_ff @(posedge pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            shadow_enable <= 1'b0;
            shadow_color <= '0;
            shadow_threshold <= '0;
            shadow_limit <= '0;
            shadow_lock <= '0;
        end else if (write_access) begin
            if (paddr == ADDRESS_CONTROL) begin
                shadow_enable <= enable_next;
                shadow_lock <= lock_next;
            end
            if (paddr == ADDRESS_COLOR && pstrb[0]) begin
                shadow_color[5:0] <= pwdata[5:0];
            end
            if (paddr == ADDRESS_COLOR && pstrb[1]) begin
                shadow_color[11:6] <= pwdata[13:8];
            end
            if (paddr == ADDRESS_COLOR && pstrb[2]) begin
                shadow_color[17:12] <= pwdata[21:16];
            end
            if (paddr == ADDRESS_THRESHOLD && pstrb[0]) begin
                shadow_threshold <= pwdata[7:0];
            end
            if (paddr == ADDRESS_LIMIT && pstrb[0]) begin
                shadow_limit <= pwdata[3:0];
            end
        end
    end

    // committed set, held until the handshake is free
    logic [CONFIG_WIDTH-1:0] committed_word;

    always_ff @(posedge pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            committed_word <= '0;
        end else if (commit) begin
            committed_word <= {lock_next, enable_next, shadow_color, shadow_threshold, shadow_limit};
        end
    end

    // configuration sender
    logic config_idle;
    logic reload_waiting;
    logic commit_waiting;
    logic commit_in_flight;
    logic resend_waiting;
    logic core_running_before;
    logic core_started;
    logic config_load;
    logic config_resend;
    logic [CONFIG_WIDTH-1:0] transfer_word;

    // The transfer register is held through this side's reset, since the core can still see the request high
    // and copy the register for two of its cycles after the request falls with the reset.
    assign config_idle = !config_request && !config_acknowledge_seen;
    assign config_load = apb_reset_n && config_idle && (reload_waiting || commit_waiting);
    assign config_resend = config_idle && !config_load && resend_waiting;
    assign core_started = core_running_seen && !core_running_before;

    always_ff @(posedge pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            config_request <= 1'b0;
        end else if (config_load || config_resend) begin
            config_request <= 1'b1;
        end else if (config_acknowledge_seen) begin
            config_request <= 1'b0;
        end
    end

    always_ff @(posedge pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            reload_waiting <= 1'b1;
            commit_waiting <= 1'b0;
            commit_in_flight <= 1'b0;
            resend_waiting <= 1'b0;
            core_running_before <= 1'b0;
        end else begin
            core_running_before <= core_running_seen;
            if (config_load) begin
                reload_waiting <= 1'b0;
                commit_in_flight <= commit_waiting;
            end else if (config_request && config_acknowledge_seen) begin
                commit_in_flight <= 1'b0;
            end
            if (commit) begin
                commit_waiting <= 1'b1;
            end else if (config_load) begin
                commit_waiting <= 1'b0;
            end
            if (core_started) begin
                resend_waiting <= 1'b1;
            end else if (config_load || config_resend) begin
                resend_waiting <= 1'b0;
            end
        end
    end

    // held data: no reset, loaded only while both levels are low and the reset is released
    always_ff @(posedge pclk) begin
        if (config_load) begin
            transfer_word <= committed_word;
        end
    end

    // configuration receiver
    logic config_copy;

    assign config_copy = config_request_seen && !config_acknowledge;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            config_acknowledge <= 1'b0;
        end else if (config_copy) begin
            config_acknowledge <= 1'b1;
        end else if (!config_request_seen) begin
            config_acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            config_valid <= 1'b0;
            config_enable <= 1'b0;
            config_color <= '0;
            config_threshold <= '0;
            config_limit <= '0;
            config_lock <= '0;
        end else begin
            config_valid <= config_copy;
            if (config_copy) begin
                {config_lock, config_enable, config_color, config_threshold, config_limit} <= transfer_word;
            end
        end
    end

    // core running level
    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    // status sender
    logic status_load;
    logic [STATUS_WIDTH-1:0] status_word;

    // the status word is held through the core's reset, for the same reason as the transfer register
    assign status_load = core_reset_n && !status_request && !status_acknowledge_seen;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_request <= 1'b0;
        end else if (status_load) begin
            status_request <= 1'b1;
        end else if (status_acknowledge_seen) begin
            status_request <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (status_load) begin
            status_word <= {status_lock, status_bad_path, status_active_enable, status_overruns, status_truncations,
                            status_windows};
        end
    end

    // status receiver
    logic status_copy;
    logic [STATUS_WIDTH-1:0] status_snapshot;

    assign status_copy = status_request_seen && !status_acknowledge;

    always_ff @(posedge pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            status_acknowledge <= 1'b0;
        end else if (status_copy) begin
            status_acknowledge <= 1'b1;
        end else if (!status_request_seen) begin
            status_acknowledge <= 1'b0;
        end
    end

    // a stopped core shows zeros until its first snapshot after the restart
    always_ff @(posedge pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            status_snapshot <= '0;
        end else if (!core_running_seen) begin
            status_snapshot <= '0;
        end else if (status_copy) begin
            status_snapshot <= status_word;
        end
    end

    // read mux
    logic [31:0] status_value;
    logic [31:0] windows_value;

    always_comb begin
        status_value = '0;
        windows_value = '0;
        if (core_running_seen) begin
            status_value[1] = 1'b1;
            status_value[2] = status_snapshot[33];
            status_value[3] = status_snapshot[32];
            status_value[6:4] = status_snapshot[36:34];
            status_value[15:8] = status_snapshot[31:24];
            status_value[23:16] = status_snapshot[23:16];
            windows_value[15:0] = status_snapshot[15:0];
        end
        status_value[0] = commit_waiting || commit_in_flight;
    end

    always_comb begin
        read_value = '0;
        case (paddr)
            ADDRESS_CONTROL: begin
                read_value[0] = shadow_enable;
                read_value[18:16] = shadow_lock;
            end
            ADDRESS_COLOR: read_value = {10'd0, shadow_color[17:12], 2'd0, shadow_color[11:6], 2'd0, shadow_color[5:0]};
            ADDRESS_THRESHOLD: read_value[7:0] = shadow_threshold;
            ADDRESS_LIMIT: read_value[3:0] = shadow_limit;
            ADDRESS_STATUS: read_value = status_value;
            ADDRESS_WINDOWS: read_value = windows_value;
            ADDRESS_ID: read_value = ID_VALUE;
            default: read_value = '0;
        endcase
    end

    // apb response
    // read data and the error are taken in the setup phase and held through the access phase,
    // so the outputs leave registers and the 9 ns input and output budgets fall in separate paths
    always_ff @(posedge pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            pready <= 1'b0;
            prdata <= '0;
            pslverr <= 1'b0;
        end else begin
            pready <= 1'b1;
            if (setup_phase) begin
                prdata <= read_value;
                pslverr <= !address_mapped || (pwrite && address_read_only);
            end
        end
    end

endmodule
