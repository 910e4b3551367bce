module fre_regs (
    input clk,
    input rst_n,
    input reg_tick,

    // register bus
    input reg_valid,
    input reg_write,
    input [11:0] reg_address,
    input [31:0] reg_write_data,
    output reg [31:0] reg_read_data,
    output reg reg_done,

    // status
    input cache_ready,
    input sdram_initialized,
    input link_up,

    // front
    output reg queue_config_write,
    output reg [7:0] queue_config_index,
    output reg [25:5] queue_config_base,
    output reg [3:0] queue_config_size_log2,
    output reg [9:0] queue_config_pd,
    output reg queue_config_enable,
    output [7:0] queue_status_index,
    output reg queue_status_refresh,
    input [15:0] queue_status_producer,
    input [15:0] queue_status_consumer,
    input [25:5] queue_status_base,
    input [3:0] queue_status_size_log2,
    input [9:0] queue_status_pd,
    input queue_status_enable,
    input queue_status_loaded,
    input queue_ready,
    output fetch_enable,
    input stat_registered,
    input stat_invalidated,
    input stat_refused,
    input visibility_latency_valid,
    input [15:0] visibility_latency,

    // lookup core
    output [3:0] generator_enable,
    output [4*8-1:0] generator_interval,
    output reg key_write_valid,
    output reg [1:0] key_write_port,
    output reg [5:0] key_write_index,
    output reg [127:0] key_write_data,
    output reg inject_arm,
    output reg [1:0] inject_target,
    output [71:0] inject_mask,
    input inject_done,
    input [2:0] stat_desc_corrected,
    input [2:0] stat_desc_uncorrectable,
    input [2:0] stat_xlat_corrected,
    input [2:0] stat_xlat_uncorrectable,
    input stat_desc_refill,
    input stat_xlat_refill,
    input stat_translation_fault,
    input [3:0] stat_lookup_issued,
    input [3:0] stat_lookup_done,

    // trace
    output reg trace_arm,
    output reg trace_start,
    output reg trace_manual,
    output reg [2:0] trace_source,
    output reg [15:0] trace_region,
    output reg [10:0] trace_post,
    output reg [10:0] trace_read_address,
    input [10:0] trace_trigger_address,
    input trace_triggered,
    input trace_done,
    input [287:0] trace_read_data
);

    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_VERSION = 12'h004;
    localparam [11:0] ADDRESS_CONTROL = 12'h008;
    localparam [11:0] ADDRESS_STATUS = 12'h00c;
    localparam [11:0] ADDRESS_QUEUE_SELECT = 12'h010;
    localparam [11:0] ADDRESS_QUEUE_BASE = 12'h014;
    localparam [11:0] ADDRESS_QUEUE_CONFIG = 12'h018;
    localparam [11:0] ADDRESS_QUEUE_INDEX = 12'h01c;
    localparam [11:0] ADDRESS_INJECT_CONTROL = 12'h020;
    localparam [11:0] ADDRESS_INJECT_MASK_LOW = 12'h024;
    localparam [11:0] ADDRESS_INJECT_MASK_HIGH = 12'h028;
    localparam [11:0] ADDRESS_INJECT_MASK_CHECK = 12'h02c;
    localparam [11:0] ADDRESS_COUNT_REGISTERED = 12'h040;
    localparam [11:0] ADDRESS_COUNT_INVALIDATED = 12'h044;
    localparam [11:0] ADDRESS_COUNT_REFUSED = 12'h048;
    localparam [11:0] ADDRESS_COUNT_DESC_CORRECTED = 12'h04c;
    localparam [11:0] ADDRESS_COUNT_DESC_UNCORRECTABLE = 12'h050;
    localparam [11:0] ADDRESS_COUNT_XLAT_CORRECTED = 12'h054;
    localparam [11:0] ADDRESS_COUNT_XLAT_UNCORRECTABLE = 12'h058;
    localparam [11:0] ADDRESS_COUNT_DESC_REFILL = 12'h05c;
    localparam [11:0] ADDRESS_COUNT_XLAT_REFILL = 12'h060;
    localparam [11:0] ADDRESS_COUNT_TRANSLATION_FAULT = 12'h064;
    localparam [11:0] ADDRESS_VISIBILITY_MAX = 12'h068;
    localparam [11:0] ADDRESS_TRACE_CONTROL = 12'h100;
    localparam [11:0] ADDRESS_TRACE_REGION = 12'h104;
    localparam [11:0] ADDRESS_TRACE_POST = 12'h108;
    localparam [11:0] ADDRESS_TRACE_STATUS = 12'h10c;
    localparam [11:0] ADDRESS_TRACE_READ_ADDRESS = 12'h110;
    localparam [11:0] ADDRESS_TRACE_DATA0 = 12'h114;

    localparam [4:0] GEN_CONTROL = 5'h00;
    localparam [4:0] GEN_KEY_INDEX = 5'h04;
    localparam [4:0] GEN_KEY_DATA0 = 5'h08;
    localparam [4:0] GEN_KEY_DATA1 = 5'h0c;
    localparam [4:0] GEN_KEY_DATA2 = 5'h10;
    localparam [4:0] GEN_KEY_DATA3 = 5'h14;
    localparam [4:0] GEN_COUNT_ISSUED = 5'h18;
    localparam [4:0] GEN_COUNT_DONE = 5'h1c;

    // one access per bus handshake, in the tick that raises done; none while the queue contexts
    // are being cleared, so no queue write meets the sweep
    wire access = reg_tick && reg_valid && !reg_done && queue_ready;
    wire write_strobe = access && reg_write;
    wire generator_space = reg_address[11:7] == 5'b00001;
    wire [1:0] generator_port = reg_address[6:5];
    wire [4:0] generator_offset = reg_address[4:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reg_done <= 1'b0;
        else if (reg_tick)
            reg_done <= reg_valid && !reg_done && queue_ready;
    end

    // control and queue registers
    reg [1:0] control;
    reg [7:0] queue_select;
    reg [25:5] queue_base;
    reg [31:0] queue_config;
    reg [31:0] inject_mask_low;
    reg [31:0] inject_mask_high;
    reg [7:0] inject_mask_check;

    assign fetch_enable = control[0];
    assign queue_status_index = queue_select;
    assign inject_mask = {inject_mask_check, inject_mask_high, inject_mask_low};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 2'd0;
            queue_select <= 8'd0;
            queue_config_write <= 1'b0;
            queue_config_index <= 8'd0;
            queue_config_base <= 21'd0;
            queue_config_size_log2 <= 4'd0;
            queue_config_pd <= 10'd0;
            queue_config_enable <= 1'b0;
            inject_arm <= 1'b0;
            inject_target <= 2'd0;
            inject_mask_low <= 32'd0;
            inject_mask_high <= 32'd0;
            inject_mask_check <= 8'd0;
            trace_arm <= 1'b0;
            trace_start <= 1'b0;
            trace_manual <= 1'b0;
            trace_source <= 3'd0;
            trace_region <= 16'd0;
            trace_post <= 11'd0;
            trace_read_address <= 11'd0;
        end else begin
            queue_config_write <= 1'b0;
            trace_start <= 1'b0;
            trace_manual <= 1'b0;
            if (inject_done)
                inject_arm <= 1'b0;

            if (write_strobe) begin
                case (reg_address)
                    ADDRESS_CONTROL: control <= reg_write_data[1:0];
                    ADDRESS_QUEUE_SELECT: queue_select <= reg_write_data[7:0];
                    ADDRESS_QUEUE_CONFIG: begin
                        queue_config_write <= 1'b1;
                        queue_config_index <= queue_select;
                        queue_config_base <= queue_base;
                        queue_config_size_log2 <= reg_write_data[3:0];
                        queue_config_pd <= reg_write_data[25:16];
                        queue_config_enable <= reg_write_data[31];
                    end
                    ADDRESS_INJECT_CONTROL: begin
                        inject_arm <= reg_write_data[0];
                        inject_target <= reg_write_data[2:1];
                    end
                    ADDRESS_INJECT_MASK_LOW: inject_mask_low <= reg_write_data;
                    ADDRESS_INJECT_MASK_HIGH: inject_mask_high <= reg_write_data;
                    ADDRESS_INJECT_MASK_CHECK: inject_mask_check <= reg_write_data[7:0];
                    ADDRESS_TRACE_CONTROL: begin
                        trace_arm <= reg_write_data[0];
                        trace_source <= reg_write_data[3:1];
                        // a capture already running is not restarted, so a manual trigger keeps
                        // the records before it
                        trace_start <= reg_write_data[0] && (!trace_arm || trace_done);
                        trace_manual <= reg_write_data[4];
                    end
                    ADDRESS_TRACE_REGION: trace_region <= reg_write_data[15:0];
                    ADDRESS_TRACE_POST: trace_post <= reg_write_data[10:0];
                    ADDRESS_TRACE_READ_ADDRESS: trace_read_address <= reg_write_data[10:0];
                    default: ;
                endcase
            end
        end
    end

    // queue staging, loaded with the selected queue's context after every QUEUE_SELECT write; the
    // load lands in the cycle before the next access can start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_base <= 21'd0;
            queue_config <= 32'd0;
            queue_status_refresh <= 1'b0;
        end else begin
            queue_status_refresh <= write_strobe && reg_address == ADDRESS_QUEUE_SELECT;
            if (queue_status_loaded) begin
                queue_base <= queue_status_base;
                queue_config <= {queue_status_enable, 5'd0, queue_status_pd, 12'd0, queue_status_size_log2};
            end
            if (write_strobe && reg_address == ADDRESS_QUEUE_BASE)
                queue_base <= reg_write_data[25:5];
            if (write_strobe && reg_address == ADDRESS_QUEUE_CONFIG)
                queue_config <= {reg_write_data[31], 5'd0, reg_write_data[25:16], 12'd0, reg_write_data[3:0]};
        end
    end

    // lookup generators
    reg [15:0] generator_control [0:3];
    reg [5:0] generator_key_index [0:3];
    reg [31:0] generator_key_data [0:15];
    wire [1:0] key_word = generator_offset[3:2] - 2'd2;
    wire [3:0] key_slot = {generator_port, key_word};
    wire generator_write = write_strobe && generator_space;

    always @(posedge clk or negedge rst_n) begin : generator_registers
        integer port;
        if (!rst_n) begin
            for (port = 0; port < 4; port = port + 1) begin
                generator_control[port] <= 16'd0;
                generator_key_index[port] <= 6'd0;
            end
            key_write_valid <= 1'b0;
            key_write_port <= 2'd0;
            key_write_index <= 6'd0;
            key_write_data <= 128'd0;
        end else begin
            key_write_valid <= 1'b0;
            if (generator_write) begin
                case (generator_offset)
                    GEN_CONTROL: generator_control[generator_port] <= {reg_write_data[15:8], 7'd0, reg_write_data[0]};
                    GEN_KEY_INDEX: generator_key_index[generator_port] <= reg_write_data[5:0];
                    GEN_KEY_DATA3: begin
                        key_write_valid <= 1'b1;
                        key_write_port <= generator_port;
                        key_write_index <= generator_key_index[generator_port];
                        key_write_data <= {reg_write_data,
                                           generator_key_data[{generator_port, 2'd2}],
                                           generator_key_data[{generator_port, 2'd1}],
                                           generator_key_data[{generator_port, 2'd0}]};
                    end
                    default: ;
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (generator_write && generator_offset >= GEN_KEY_DATA0 && generator_offset <= GEN_KEY_DATA3 &&
            generator_offset[1:0] == 2'd0)
            generator_key_data[key_slot] <= reg_write_data;
    end

    // the generators cannot run faster than one lookup every two cycles
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : generators
            wire [7:0] interval = generator_control[lane][15:8];
            assign generator_enable[lane] = control[1] && generator_control[lane][0];
            assign generator_interval[lane*8 +: 8] = interval < 8'd2 ? 8'd2 : interval;
        end
    endgenerate

    // event counters at engine rate
    reg [31:0] count_registered;
    reg [31:0] count_invalidated;
    reg [31:0] count_refused;
    reg [31:0] count_desc_corrected;
    reg [31:0] count_desc_uncorrectable;
    reg [31:0] count_xlat_corrected;
    reg [31:0] count_xlat_uncorrectable;
    reg [31:0] count_desc_refill;
    reg [31:0] count_xlat_refill;
    reg [31:0] count_translation_fault;
    reg [31:0] count_issued [0:3];
    reg [31:0] count_done [0:3];
    reg [15:0] visibility_max;
    wire visibility_clear = write_strobe && reg_address == ADDRESS_VISIBILITY_MAX;

    // the error counters take up to four read results a cycle and stop at the top
    wire [32:0] desc_corrected_sum     = {1'b0, count_desc_corrected} + {30'd0, stat_desc_corrected};
    wire [32:0] desc_uncorrectable_sum = {1'b0, count_desc_uncorrectable} + {30'd0, stat_desc_uncorrectable};
    wire [32:0] xlat_corrected_sum     = {1'b0, count_xlat_corrected} + {30'd0, stat_xlat_corrected};
    wire [32:0] xlat_uncorrectable_sum = {1'b0, count_xlat_uncorrectable} + {30'd0, stat_xlat_uncorrectable};

    always @(posedge clk or negedge rst_n) begin : event_counters
        integer port;
        if (!rst_n) begin
            count_registered <= 32'd0;
            count_invalidated <= 32'd0;
            count_refused <= 32'd0;
            count_desc_corrected <= 32'd0;
            count_desc_uncorrectable <= 32'd0;
            count_xlat_corrected <= 32'd0;
            count_xlat_uncorrectable <= 32'd0;
            count_desc_refill <= 32'd0;
            count_xlat_refill <= 32'd0;
            count_translation_fault <= 32'd0;
            for (port = 0; port < 4; port = port + 1) begin
                count_issued[port] <= 32'd0;
                count_done[port] <= 32'd0;
            end
            visibility_max <= 16'd0;
        end else begin
            count_registered <= count_registered + {31'd0, stat_registered};
            count_invalidated <= count_invalidated + {31'd0, stat_invalidated};
            count_refused <= count_refused + {31'd0, stat_refused};
            count_desc_corrected <= desc_corrected_sum[32] ? 32'hffff_ffff : desc_corrected_sum[31:0];
            count_desc_uncorrectable <= desc_uncorrectable_sum[32] ? 32'hffff_ffff : desc_uncorrectable_sum[31:0];
            count_xlat_corrected <= xlat_corrected_sum[32] ? 32'hffff_ffff : xlat_corrected_sum[31:0];
            count_xlat_uncorrectable <= xlat_uncorrectable_sum[32] ? 32'hffff_ffff : xlat_uncorrectable_sum[31:0];
            count_desc_refill <= count_desc_refill + {31'd0, stat_desc_refill};
            count_xlat_refill <= count_xlat_refill + {31'd0, stat_xlat_refill};
            count_translation_fault <= count_translation_fault + {31'd0, stat_translation_fault};
            for (port = 0; port < 4; port = port + 1) begin
                count_issued[port] <= count_issued[port] + {31'd0, stat_lookup_issued[port]};
                count_done[port] <= count_done[port] + {31'd0, stat_lookup_done[port]};
            end
            if (visibility_clear)
                visibility_max <= visibility_latency_valid ? visibility_latency : 16'd0;
            else if (visibility_latency_valid && visibility_latency > visibility_max)
                visibility_max <= visibility_latency;
        end
    end

    // read data
    reg [31:0] read_value;
    reg [31:0] generator_value;
    wire [3:0] trace_word = reg_address[5:2] - ADDRESS_TRACE_DATA0[5:2];

    always @(*) begin
        case (generator_offset)
            GEN_CONTROL: generator_value = {16'd0, generator_control[generator_port][15:8], 7'd0, generator_control[generator_port][0]};
            GEN_KEY_INDEX: generator_value = {26'd0, generator_key_index[generator_port]};
            GEN_KEY_DATA0, GEN_KEY_DATA1, GEN_KEY_DATA2, GEN_KEY_DATA3: generator_value = generator_key_data[key_slot];
            GEN_COUNT_ISSUED: generator_value = count_issued[generator_port];
            GEN_COUNT_DONE: generator_value = count_done[generator_port];
            default: generator_value = 32'd0;
        endcase
    end

    always @(*) begin
        read_value = 32'd0;
        if (generator_space) begin
            read_value = generator_value;
        end else if (reg_address >= ADDRESS_TRACE_DATA0 && reg_address <= ADDRESS_TRACE_DATA0 + 12'h020) begin
            if (reg_address[1:0] == 2'd0)
                read_value = trace_read_data[32 * trace_word +: 32];
        end else begin
            case (reg_address)
                ADDRESS_ID: read_value = 32'h4652_5752;
                ADDRESS_VERSION: read_value = 32'h0001_0000;
                ADDRESS_CONTROL: read_value = {30'd0, control};
                ADDRESS_STATUS: read_value = {27'd0, trace_done, trace_triggered, link_up, sdram_initialized, cache_ready};
                ADDRESS_QUEUE_SELECT: read_value = {24'd0, queue_select};
                ADDRESS_QUEUE_BASE: read_value = {6'd0, queue_base, 5'd0};
                ADDRESS_QUEUE_CONFIG: read_value = queue_config;
                ADDRESS_QUEUE_INDEX: read_value = {queue_status_consumer, queue_status_producer};
                ADDRESS_INJECT_CONTROL: read_value = {29'd0, inject_target, inject_arm};
                ADDRESS_INJECT_MASK_LOW: read_value = inject_mask_low;
                ADDRESS_INJECT_MASK_HIGH: read_value = inject_mask_high;
                ADDRESS_INJECT_MASK_CHECK: read_value = {24'd0, inject_mask_check};
                ADDRESS_COUNT_REGISTERED: read_value = count_registered;
                ADDRESS_COUNT_INVALIDATED: read_value = count_invalidated;
                ADDRESS_COUNT_REFUSED: read_value = count_refused;
                ADDRESS_COUNT_DESC_CORRECTED: read_value = count_desc_corrected;
                ADDRESS_COUNT_DESC_UNCORRECTABLE: read_value = count_desc_uncorrectable;
                ADDRESS_COUNT_XLAT_CORRECTED: read_value = count_xlat_corrected;
                ADDRESS_COUNT_XLAT_UNCORRECTABLE: read_value = count_xlat_uncorrectable;
                ADDRESS_COUNT_DESC_REFILL: read_value = count_desc_refill;
                ADDRESS_COUNT_XLAT_REFILL: read_value = count_xlat_refill;
                ADDRESS_COUNT_TRANSLATION_FAULT: read_value = count_translation_fault;
                ADDRESS_VISIBILITY_MAX: read_value = {16'd0, visibility_max};
                ADDRESS_TRACE_CONTROL: read_value = {28'd0, trace_source, trace_arm};
                ADDRESS_TRACE_REGION: read_value = {16'd0, trace_region};
                ADDRESS_TRACE_POST: read_value = {21'd0, trace_post};
                ADDRESS_TRACE_STATUS: read_value = {14'd0, trace_done, trace_triggered, 5'd0, trace_trigger_address};
                ADDRESS_TRACE_READ_ADDRESS: read_value = {21'd0, trace_read_address};
                default: read_value = 32'd0;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reg_read_data <= 32'd0;
        else if (access)
            reg_read_data <= read_value;
    end

endmodule
