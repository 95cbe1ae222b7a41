// Two-flop synchronizer.
module sync_2ff (
    input clk,
    input d,
    output q
);

    reg first_q;
    reg second_q;

    always @(posedge clk) begin
        first_q <= d;
        second_q <= first_q;
    end

    assign q = second_q;

endmodule
