module result_stream #(
    parameter int DEPTH = 4
) (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        result_push,
    input  logic        result_end,
    input  logic [1:0]  result_sector,
    input  logic [8:0]  result_hypothesis,
    input  logic [23:0] result_ratio,
    input  logic [7:0]  result_data,
    input  logic        result_parity_ok,
    input  logic [7:0]  result_quality,
    input  logic [5:0]  result_missing,
    input  logic        result_truncated,
    input  logic        result_overrun,
    input  logic [3:0]  result_reported,
    input  logic [3:0]  result_found,
    input  logic [15:0] result_window,
    output logic        result_room,
    output logic        clock_request,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);

    // word formats
    logic [63:0] candidate_word;
    logic [63:0] end_word;
    logic [64:0] word;

    assign candidate_word = {1'b0, result_sector, result_hypothesis, result_ratio, result_data, result_parity_ok, result_quality, result_window[10:0]};
    assign end_word = {1'b1, 3'd0, result_missing, result_truncated, result_overrun, result_reported, result_found, 28'd0, result_window};
    assign word = result_end ? {1'b1, end_word} : {1'b0, candidate_word};

    // queue
    logic [64:0]              queue [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0]   count;
    logic                     queue_pop;

    // the push in flight is counted so that a push may follow a room check at once
    assign result_room = (count + {{POINTER_WIDTH{1'b0}}, result_push}) < (POINTER_WIDTH + 1)'(DEPTH);

    always_ff @(posedge clk) begin
        if (result_push) begin
            queue[write_pointer] <= word;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (result_push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (result_push && !queue_pop) begin
                count <= count + 1'b1;
            end else if (!result_push && queue_pop) begin
                count <= count - 1'b1;
            end
        end
    end

    // output slots, shown and filled in turn
    logic [64:0] slot [2];
    logic [1:0]  slot_valid;
    logic        show_select;
    logic        fill_select;
    logic        accept;

    assign queue_pop = (count != '0) && !slot_valid[fill_select];
    assign m_axis_tvalid = slot_valid[show_select];
    assign m_axis_tlast = slot[show_select][64];
    assign m_axis_tdata = slot[show_select][63:0];
    assign accept = m_axis_tvalid && m_axis_tready;

    // the queue and the slots change only on a push, a pop or a word taken
    assign clock_request = result_push || count != '0 || slot_valid != 2'b00;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot[0] <= '0;
            slot[1] <= '0;
            slot_valid <= 2'b00;
            show_select <= 1'b0;
            fill_select <= 1'b0;
        end else begin
            if (queue_pop) begin
                slot[fill_select] <= queue[read_pointer];
                slot_valid[fill_select] <= 1'b1;
                fill_select <= !fill_select;
            end
            if (accept) begin
                slot_valid[show_select] <= 1'b0;
                show_select <= !show_select;
            end
        end
    end

endmodule
