// Behavioural model of the kit cell ICGx5_ASAP7_75t_R for simulation.
module ICGx5_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
