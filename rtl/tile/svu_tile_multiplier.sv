// Booth multiplier

module svu_tile_multiplier (
    input  logic [3:0]  digit_negative,
    input  logic [3:0]  digit_one,
    input  logic [3:0]  digit_two,
    input  logic [7:0]  activation,
    output logic [15:0] product
);

    logic [15:0] partial [4];
    logic [15:0] correction;
    logic [15:0] sum_first;
    logic [15:0] carry_first;
    logic [15:0] sum_second;
    logic [15:0] carry_second;
    logic [15:0] sum_third;
    logic [15:0] carry_third;

    // Form the four radix-4 partial products
    // A negative digit inverts its partial product here and adds the missing one through the correction word.
    always_comb begin
        correction = '0;
        for (int digit = 0; digit < 4; digit++) begin
            logic [15:0] multiple;
            multiple = '0;
            if (digit_one[digit]) begin
                multiple = 16'($signed(activation));
            end else if (digit_two[digit]) begin
                multiple = 16'($signed(activation)) << 1;
            end
            partial[digit] = (digit_negative[digit] ? ~multiple : multiple) << (2 * digit);
            correction[2 * digit] = digit_negative[digit];
        end
    end

    // Reduce five operands to two with carry-save adders
    always_comb begin
        sum_first = partial[0] ^ partial[1] ^ partial[2];
        carry_first = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
        sum_second = sum_first ^ carry_first ^ partial[3];
        carry_second = ((sum_first & carry_first) | (sum_first & partial[3]) | (carry_first & partial[3])) << 1;
        sum_third = sum_second ^ carry_second ^ correction;
        carry_third = ((sum_second & carry_second) | (sum_second & correction) | (carry_second & correction)) << 1;
    end

    // Add the last two operands
    assign product = sum_third + carry_third;

endmodule
