// Clock gate built on the kit's integrated clock-gating cell.
module clk_gate #(
    parameter int DRIVE = 1     // 1 to 5, the ICG drive strength
) (
    input  logic clk,
    input  logic en,
    input  logic test_en,
    output logic gclk
);

    if (DRIVE == 5) begin : g_x5
        ICGx5_ASAP7_75t_R u_icg (
            .GCLK (gclk),
            .ENA  (en),
            .SE   (test_en),
            .CLK  (clk)
        );
    end else if (DRIVE == 4) begin : g_x4
        ICGx4_ASAP7_75t_R u_icg (
            .GCLK (gclk),
            .ENA  (en),
            .SE   (test_en),
            .CLK  (clk)
        );
    end else if (DRIVE == 3) begin : g_x3
        ICGx3_ASAP7_75t_R u_icg (
            .GCLK (gclk),
            .ENA  (en),
            .SE   (test_en),
            .CLK  (clk)
        );
    end else if (DRIVE == 2) begin : g_x2
        ICGx2_ASAP7_75t_R u_icg (
            .GCLK (gclk),
            .ENA  (en),
            .SE   (test_en),
            .CLK  (clk)
        );
    end else begin : g_x1
        ICGx1_ASAP7_75t_R u_icg (
            .GCLK (gclk),
            .ENA  (en),
            .SE   (test_en),
            .CLK  (clk)
        );
    end

endmodule
