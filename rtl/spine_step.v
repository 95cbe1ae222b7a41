// Step control of the spine.
//
// A step starts with the OWN record of atom 0 and ends when its last output
// word is accepted. Pass one streams once every OWN command is out, pass two
// once every FPRIME command is out, and the drains of each pass follow its
// last launch. The phase counter and the count of cycles since the last
// candidate launch are kept here for the stream and the drain scheduler.
module spine_step #(
    parameter COLUMNS = 4
) (
    input clk,
    input rst_n,
    input start_step,
    input own_load,
    input [3:0] own_atom,
    input pass_one_end,
    input pass_two_end,
    input fprime_coming,
    input step_end,
    input stream_load,
    output reg [1:0] phase,
    output reg discard,
    output discard_next,
    output reg step_active,
    output step_active_next,
    output reg own_complete,
    output own_complete_next,
    output pass_one_done_next,
    output pass_two_done_next,
    output stream_one_enable,
    output stream_two_enable,
    output drain_one_enable,
    output drain_two_enable,
    output reg [4:0] since_launch
);

    localparam [15:0] OWN_EXPECTED = (COLUMNS == 3) ? 16'h7777 : 16'hFFFF;
    localparam [4:0] FPRIME_TOTAL = 4 * COLUMNS;

    reg [15:0] own_mask;
    reg pass_one_done;
    reg pass_two_done;
    reg [4:0] fprime_count;

    wire [15:0] own_bit = own_load ? (16'd1 << own_atom) : 16'd0;
    wire [15:0] own_mask_next = start_step ? 16'd1 : (own_mask | own_bit);

    assign discard_next = discard && !start_step;
    assign step_active_next = start_step || (step_active && !step_end);

    // The mask is complete after this cycle if it is now, or if this OWN
    // command adds the last atom. The compare does not wait for own_load.
    wire own_last = (own_mask | (16'd1 << own_atom)) == OWN_EXPECTED;

    assign own_complete_next = step_active && !step_end && !start_step && (own_complete || (own_load && own_last));
    assign pass_one_done_next = !start_step && (pass_one_done || pass_one_end);
    assign pass_two_done_next = !start_step && (pass_two_done || pass_two_end);

    // FPRIME commands are counted two cycles before they load, which still
    // puts every one on its bus ahead of the first pass-two candidate.
    wire fprimes_done = (fprime_count == FPRIME_TOTAL);

    assign stream_one_enable = own_complete && !pass_one_done;
    assign stream_two_enable = step_active && pass_one_done && fprimes_done && !pass_two_done;
    assign drain_one_enable = step_active && pass_one_done && !pass_two_done;
    assign drain_two_enable = step_active && pass_two_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            discard <= 1'b1;
            step_active <= 1'b0;
            own_mask <= 16'd0;
            own_complete <= 1'b0;
            pass_one_done <= 1'b0;
            pass_two_done <= 1'b0;
            fprime_count <= 5'd0;
        end else begin
            discard <= discard_next;
            step_active <= step_active_next;
            own_mask <= own_mask_next;
            own_complete <= own_complete_next;
            pass_one_done <= pass_one_done_next;
            pass_two_done <= pass_two_done_next;
            if (start_step)
                fprime_count <= 5'd0;
            else if (fprime_coming)
                fprime_count <= fprime_count + 5'd1;
        end
    end

    // The OWN record of atom 0 was accepted one cycle before it starts the
    // step, and that cycle counts as phase 0.
    always @(posedge clk) begin
        if (!rst_n)
            phase <= 2'd0;
        else if (start_step)
            phase <= 2'd2;
        else
            phase <= phase + 2'd1;
    end

    // cycles since the last candidate launch
    always @(posedge clk) begin
        if (!rst_n)
            since_launch <= 5'd31;
        else if (stream_load)
            since_launch <= 5'd0;
        else if (since_launch != 5'd31)
            since_launch <= since_launch + 5'd1;
    end

endmodule
