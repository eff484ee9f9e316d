// vrf_top ports around one flop without reset, which drives op_ready
module vrf_top (clk, rst_n, ring_clk, ring_rst_n, test_mode, scan_clock_select, scan_enable,
    scan_clk0, scan_clk1, scan_clk2, scan_clk3, scan_in, scan_out,
    op_valid, op_ready, op_group, op_source_0, op_source_1, op_source_2, op_source_count,
    op_destination, op_mask, operand_valid, operand_group, operand_destination,
    operand_0, operand_1, operand_2, result_valid, result_data,
    texture_valid, texture_ready, texture_group, texture_register, texture_mask, texture_data,
    ring_in, ring_in_shift, ring_in_capture, ring_in_update, ring_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input test_mode;
 input scan_clock_select;
 input scan_enable;
 input scan_clk0;
 input scan_clk1;
 input scan_clk2;
 input scan_clk3;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input op_valid;
 output op_ready;
 input [3:0] op_group;
 input [4:0] op_source_0;
 input [4:0] op_source_1;
 input [4:0] op_source_2;
 input [1:0] op_source_count;
 input [4:0] op_destination;
 input [31:0] op_mask;
 output operand_valid;
 output [3:0] operand_group;
 output [4:0] operand_destination;
 output [1023:0] operand_0;
 output [1023:0] operand_1;
 output [1023:0] operand_2;
 input result_valid;
 input [1023:0] result_data;
 input texture_valid;
 output texture_ready;
 input [3:0] texture_group;
 input [4:0] texture_register;
 input [31:0] texture_mask;
 input [1023:0] texture_data;
 input ring_in;
 input ring_in_shift;
 input ring_in_capture;
 input ring_in_update;
 output ring_out;

 wire low;
 wire held;

 TIELOx1_ASAP7_75t_SL tie (.L(low));
 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk), .D(held), .QN(held));
 BUFx2_ASAP7_75t_R ready_buffer (.A(held), .Y(op_ready));
 BUFx2_ASAP7_75t_R texture_ready_buffer (.A(low), .Y(texture_ready));
 BUFx2_ASAP7_75t_R operand_valid_buffer (.A(low), .Y(operand_valid));
 BUFx2_ASAP7_75t_R ring_out_buffer (.A(low), .Y(ring_out));
 assign scan_out = 16'b0;
 assign operand_group = 4'b0;
 assign operand_destination = 5'b0;
 assign operand_0 = 1024'b0;
 assign operand_1 = 1024'b0;
 assign operand_2 = 1024'b0;
endmodule
