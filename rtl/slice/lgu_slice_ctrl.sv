module lgu_slice_ctrl #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bc_valid,
  input  logic               bc_up,
  input  logic [2:0]         bc_token,
  input  logic [3:0]         bc_group,
  input  logic               bc_first,
  input  logic               bc_last,
  input  logic [2:0]         bc_rpair,
  input  logic [1:0]         bc_lpair,
  input  logic [15:0]        bc_data,
  input  logic               bc_rkrd,
  input  logic               wt_valid,
  input  logic [2:0]         wt_sel,
  input  logic               ro_ready,
  output logic               ro_valid,
  output logic [LANES/2-1:0] shadow_load,
  output logic               active_load,
  output logic               a_load,
  output logic [15:0]        x_pair,
  output logic [LANES-1:0]   lane_product,
  output logic               use_shadow,
  output logic [LANES-1:0]   lane_dot,
  output logic [LANES-1:0]   lane_acc,
  output logic               acc_restart,
  output logic               sum_enable,
  output logic               sum_use_acc,
  output logic               result_load,
  output logic               rank_step,
  output logic               rank_first,
  output logic [2:0]         rank_token,
  output logic               rank_read,
  output logic               read_enable,
  output logic               read_bank,
  output logic [5:0]         read_address,
  output logic               capture,
  output logic               clear,
  output logic               write_enable,
  output logic               write_bank,
  output logic [5:0]         write_address
);

  // weight loads, decoded at the pins so that a word is in its register one edge later
  for (genvar pair = 0; pair < LANES / 2; pair++) begin : shadow_decode
    assign shadow_load[pair] = (wt_valid && wt_sel == 3'(pair)) || (bc_valid && bc_up && bc_lpair == 2'(pair));
  end

  assign active_load = bc_valid && !bc_up && bc_token == 3'd0;
  assign a_load = wt_valid && wt_sel == 3'd4;

  // input registers, the step at the pins one cycle earlier
  logic        valid_1;
  logic        up_1;
  logic [2:0]  token_1;
  logic [3:0]  group_1;
  logic        first_1;
  logic        last_1;
  logic [2:0]  rpair_1;
  logic [1:0]  lpair_1;
  logic [15:0] data_1;
  logic        rkrd_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      up_1 <= 1'b0;
      token_1 <= '0;
      group_1 <= '0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      rpair_1 <= '0;
      lpair_1 <= '0;
      data_1 <= '0;
      rkrd_1 <= 1'b0;
    end else begin
      valid_1 <= bc_valid;
      up_1 <= bc_up;
      token_1 <= bc_token;
      group_1 <= bc_group;
      first_1 <= bc_first;
      last_1 <= bc_last;
      rpair_1 <= bc_rpair;
      lpair_1 <= bc_lpair;
      data_1 <= bc_data;
      rkrd_1 <= bc_rkrd;
    end
  end

  // step decode
  logic             base_1;
  logic             update_1;
  logic [LANES-1:0] lane_1;

  assign base_1 = valid_1 && !up_1;
  assign update_1 = valid_1 && up_1;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_decode
    assign lane_1[lane] = base_1 || (update_1 && lpair_1 == 2'(lane / 2));
  end

  assign x_pair = data_1;
  assign lane_product = lane_1;
  assign use_shadow = up_1;
  assign rank_step = base_1 && group_1[0] && token_1 == group_1[3:1];
  assign rank_first = first_1;
  assign rank_token = token_1;
  assign rank_read = rkrd_1;

  // pipeline, suffix k holds the step that was at the pins k cycles earlier
  logic             base_2;
  logic             first_2;
  logic             update_2;
  logic             last_2;
  logic [LANES-1:0] lane_2;
  logic             restart_2;
  logic [6:0]       address_2;
  logic             base_3;
  logic             last_3;
  logic [LANES-1:0] acc_3;
  logic             restart_3;
  logic [6:0]       address_3;
  logic             base_4;
  logic             last_4;
  logic [6:0]       address_4;
  logic             last_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_2 <= 1'b0;
      first_2 <= 1'b0;
      update_2 <= 1'b0;
      last_2 <= 1'b0;
      lane_2 <= '0;
      restart_2 <= 1'b0;
      address_2 <= '0;
      base_3 <= 1'b0;
      last_3 <= 1'b0;
      acc_3 <= '0;
      restart_3 <= 1'b0;
      address_3 <= '0;
      base_4 <= 1'b0;
      last_4 <= 1'b0;
      address_4 <= '0;
      last_5 <= 1'b0;
    end else begin
      base_2 <= base_1;
      first_2 <= base_1 && first_1;
      update_2 <= update_1;
      last_2 <= update_1 && last_1;
      lane_2 <= lane_1;
      restart_2 <= rpair_1 == 3'd0;
      address_2 <= {token_1, group_1};
      base_3 <= base_2;
      last_3 <= last_2;
      acc_3 <= update_2 ? lane_2 : '0;
      restart_3 <= restart_2;
      address_3 <= address_2;
      base_4 <= base_3;
      last_4 <= last_3;
      address_4 <= address_3;
      last_5 <= last_4;
    end
  end

  assign lane_dot = lane_2;
  assign lane_acc = acc_3;
  assign acc_restart = restart_3;

  // store read port, a base step reads one cycle earlier than a last update
  logic base_read_0;

  assign base_read_0 = bc_valid && !bc_up && !bc_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_bank <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= base_read_0 || (update_1 && last_1);
      read_bank <= base_read_0 ? bc_token[2] : token_1[2];
      read_address <= base_read_0 ? {bc_token[1:0], bc_group} : {token_1[1:0], group_1};
    end
  end

  assign capture = base_2 || last_3;
  assign clear = first_2;
  assign sum_enable = base_3 || last_4;
  assign sum_use_acc = last_4;
  assign write_enable = base_4;
  assign write_bank = address_4[6];
  assign write_address = address_4[5:0];
  assign result_load = last_5;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      ro_valid <= 1'b0;
    else if (last_5)
      ro_valid <= 1'b1;
    else if (ro_ready)
      ro_valid <= 1'b0;
  end

endmodule
