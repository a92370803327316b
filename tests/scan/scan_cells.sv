// Sequential cell models

// The kit's models update their outputs in the active region, so in a
// zero-delay netlist a flop behind a deeper clock tree can catch its
// neighbour's new value. These update through nonblocking assignments
// instead, which keeps shift order whatever the clock tree depth.

`timescale 1ns / 1ps

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) begin
            QN <= 1'b1;
        end else if (!SETN) begin
            QN <= 1'b0;
        end else begin
            QN <= ~D;
        end
    end
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
