// Lane pick that Yosys and Verilator read differently.
module size_cast_index (
    input  logic [15:0] lanes,
    output logic [15:0] rotated,
    output logic [15:0] rotated_unsigned
);

    always_comb begin
        for (int position = 0; position < 16; position++) begin
            rotated[position] = lanes[4'(position - 1)];
            rotated_unsigned[position] = lanes[4'(unsigned'(position - 1))];
        end
    end

endmodule
