module check_unit_slots (
  input clk,
  input message_load,
  input [20:0] message_in,
  input syndrome_in,
  input message_zero,
  input find_first,
  input find_last,
  input slot_valid,
  input flush,
  input [2:0] first_read_slot,
  input [2:0] second_read_slot,
  input [7:0] first_posterior,
  input [7:0] second_posterior,
  input [2:0] first_find_slot,
  input [2:0] second_find_slot,
  input [2:0] first_update_slot,
  input [2:0] second_update_slot
);

  // slot valid by pipeline stage
  // stage k holds a slot in its cycle k after issue, and a flush or reset
  // empties the stages, as the decoder's stage_valid does. The check unit
  // runs on the datapath clock, which stops only once a flush has emptied
  // them.
  reg [12:1] valid = 12'd0;

  always @(posedge clk) begin
    if (flush) begin
      valid <= 12'd0;
    end else begin
      valid <= {valid[11:1], slot_valid};
    end
  end

  // inputs of an invalid slot may differ
  always @* begin
    if (valid[1]) begin
      assume (first_read_slot == second_read_slot);
    end
    if (valid[2]) begin
      assume (first_posterior == second_posterior);
    end
    if (valid[3]) begin
      assume (first_find_slot == second_find_slot);
    end
    if (valid[10]) begin
      assume (first_update_slot == second_update_slot);
    end
  end

  wire [7:0] first_posterior_new;
  wire first_sign_changed;
  wire [23:0] first_message_out;
  wire first_parity_failed;
  wire [7:0] second_posterior_new;
  wire second_sign_changed;
  wire [23:0] second_message_out;
  wire second_parity_failed;

  check_unit first (
    .clk(clk),
    .message_load(message_load),
    .message_in(message_in),
    .syndrome_in(syndrome_in),
    .message_zero(message_zero),
    .read_slot(first_read_slot),
    .posterior(first_posterior),
    .find_valid(valid[3]),
    .find_first(find_first),
    .find_last(find_last),
    .find_slot(first_find_slot),
    .update_slot(first_update_slot),
    .posterior_new(first_posterior_new),
    .sign_changed(first_sign_changed),
    .message_out(first_message_out),
    .parity_failed(first_parity_failed)
  );

  check_unit second (
    .clk(clk),
    .message_load(message_load),
    .message_in(message_in),
    .syndrome_in(syndrome_in),
    .message_zero(message_zero),
    .read_slot(second_read_slot),
    .posterior(second_posterior),
    .find_valid(valid[3]),
    .find_first(find_first),
    .find_last(find_last),
    .find_slot(second_find_slot),
    .update_slot(second_update_slot),
    .posterior_new(second_posterior_new),
    .sign_changed(second_sign_changed),
    .message_out(second_message_out),
    .parity_failed(second_parity_failed)
  );

  // row state, joined after flattening
  wire [20:0] first_message;
  wire [20:0] second_message;
  wire first_syndrome;
  wire second_syndrome;
  wire [4:0] first_min1;
  wire [4:0] second_min1;
  wire [4:0] first_min2;
  wire [4:0] second_min2;
  wire [2:0] first_min_index;
  wire [2:0] second_min_index;
  wire first_q_parity;
  wire second_q_parity;
  wire first_p_parity;
  wire second_p_parity;
  wire [7:0] first_q_signs;
  wire [7:0] second_q_signs;
  wire [4:0] first_final_min1;
  wire [4:0] second_final_min1;
  wire [4:0] first_final_min2;
  wire [4:0] second_final_min2;
  wire [2:0] first_final_index;
  wire [2:0] second_final_index;
  wire first_final_q_parity;
  wire second_final_q_parity;
  wire first_final_p_parity;
  wire second_final_p_parity;
  wire [7:0] first_final_signs;
  wire [7:0] second_final_signs;

  // outputs
  // the message, parity and row state never depend on an invalid slot, and
  // the new posterior and sign change of a valid slot are equal
  always @* begin
    assert (first_message_out == second_message_out);
    assert (first_parity_failed == second_parity_failed);
    if (valid[12]) begin
      assert (first_posterior_new == second_posterior_new);
      assert (first_sign_changed == second_sign_changed);
    end
`ifdef WRONG
    assert (first_posterior_new == second_posterior_new);
`endif

    assert (first_message == second_message);
    assert (first_syndrome == second_syndrome);
    assert (first_min1 == second_min1);
    assert (first_min2 == second_min2);
    assert (first_min_index == second_min_index);
    assert (first_q_parity == second_q_parity);
    assert (first_p_parity == second_p_parity);
    assert (first_q_signs == second_q_signs);
    assert (first_final_min1 == second_final_min1);
    assert (first_final_min2 == second_final_min2);
    assert (first_final_index == second_final_index);
    assert (first_final_q_parity == second_final_q_parity);
    assert (first_final_p_parity == second_final_p_parity);
    assert (first_final_signs == second_final_signs);
  end

endmodule
