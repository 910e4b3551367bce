module fre_trace (
    input clk,
    input rst_n,

    // capture
    input [287:0] trace_record,
    input trigger_commit_valid,
    input [15:0] trigger_commit_region,
    input trigger_ecc,
    input trigger_refusal,
    input trigger_fault,

    // control and read-back
    input trace_arm,
    input trace_start,
    input trace_manual,
    input [2:0] trace_source,
    input [15:0] trace_region,
    input [10:0] trace_post,
    input [10:0] trace_read_address,
    output [287:0] trace_read_data,
    output reg [10:0] trace_trigger_address,
    output reg trace_triggered,
    output reg trace_done
);

    localparam SOURCE_MANUAL = 3'd0;
    localparam SOURCE_COMMIT = 3'd1;
    localparam SOURCE_ECC = 3'd2;
    localparam SOURCE_REFUSAL = 3'd3;
    localparam SOURCE_FAULT = 3'd4;

    // record and events are registered together, so the trigger marks its own record; the front
    // fields arrive a cycle after their commit or refusal, which waits a cycle to meet them
    reg [287:0] record;
    reg commit_seen;
    reg refusal_seen;
    reg event_commit;
    reg event_ecc;
    reg event_refusal;
    reg event_fault;
    reg event_manual;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record <= 288'd0;
            commit_seen <= 1'b0;
            refusal_seen <= 1'b0;
            event_commit <= 1'b0;
            event_ecc <= 1'b0;
            event_refusal <= 1'b0;
            event_fault <= 1'b0;
            event_manual <= 1'b0;
        end else begin
            record <= trace_record;
            commit_seen <= trigger_commit_valid && trigger_commit_region == trace_region;
            refusal_seen <= trigger_refusal;
            event_commit <= commit_seen;
            event_ecc <= trigger_ecc;
            event_refusal <= refusal_seen;
            event_fault <= trigger_fault;
            event_manual <= trace_manual;
        end
    end

    reg source_hit;

    always @(*) begin
        case (trace_source)
            SOURCE_COMMIT: source_hit = event_commit;
            SOURCE_ECC: source_hit = event_ecc;
            SOURCE_REFUSAL: source_hit = event_refusal;
            SOURCE_FAULT: source_hit = event_fault;
            SOURCE_MANUAL: source_hit = 1'b0;
            default: source_hit = 1'b0;
        endcase
    end

    // capture window
    reg capturing;
    reg [10:0] write_address;
    reg [10:0] post_left;
    wire trigger = capturing && !trace_triggered && (source_hit || event_manual);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            write_address <= 11'd0;
            post_left <= 11'd0;
            trace_trigger_address <= 11'd0;
            trace_triggered <= 1'b0;
            trace_done <= 1'b0;
        end else if (trace_start) begin
            capturing <= 1'b1;
            write_address <= 11'd0;
            trace_triggered <= 1'b0;
            trace_done <= 1'b0;
        end else if (!trace_arm) begin
            capturing <= 1'b0;
        end else if (capturing) begin
            write_address <= write_address + 11'd1;
            if (trigger) begin
                trace_triggered <= 1'b1;
                trace_trigger_address <= write_address;
                post_left <= trace_post;
                if (trace_post == 11'd0) begin
                    capturing <= 1'b0;
                    trace_done <= 1'b1;
                end
            end else if (trace_triggered) begin
                post_left <= post_left - 11'd1;
                if (post_left == 11'd1) begin
                    capturing <= 1'b0;
                    trace_done <= 1'b1;
                end
            end
        end
    end

    // 2,048 x 288 in eight slices of 36 bits, four block RAMs each
    // reads are held off while capturing, because a read of the row being written is undefined
    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : slices
            fre_ram_sdp #(
                .WIDTH(36),
                .DEPTH(2048),
                .ADDR_WIDTH(11)
            ) ram (
                .clk(clk),
                .write_enable(capturing),
                .write_address(write_address),
                .write_data(record[36*slice +: 36]),
                .read_enable(!capturing),
                .read_address(trace_read_address),
                .read_data(trace_read_data[36*slice +: 36])
            );
        end
    endgenerate

endmodule
