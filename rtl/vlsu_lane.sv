// Field lane

module vlsu_lane #(
  parameter int REPLAY_DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                hash,
  input  logic [4:0]          age_limit,

  input  logic                load_start,
  input  logic                store_start,
  input  logic                here,
  input  logic [13:0]         start_address,
  input  logic [13:0]         start_stride,
  input  logic [5:0]          start_count,
  input  logic [1:0]          start_eew,
  input  logic [4:0]          start_seq,
  input  logic                start_two_passes,
  input  logic                start_second_here,
  input  logic [1:0]          start_image,
  input  logic                store_advance,

  input  logic                image_write,
  input  logic [1:0]          image_entry,
  input  logic [255:0]        image_data,

  output logic                request_valid,
  output logic                request_store,
  output logic [2:0]          request_bank,
  output logic [7:0]          request_row,
  output logic [9:0]          request_key,
  output logic [63:0]         request_data,
  output logic [7:0]          request_mask,
  output vlsu_pkg::response_t request_response,
  input  logic                grant,

  output logic                load_can_start,
  output logic                load_drained,
  output logic                generator_idle,
  output logic                hold,
  output logic                hold_last,
  output logic                image_release,
  output logic [5:0]          remaining,
  output logic                replay_empty,
  output logic                replay_full,
  output logic                conflict
);

  import vlsu_pkg::*;

  logic        store_mode_q;
  logic [1:0]  image_base_q;
  logic [4:0]  seq_q;

  logic        step_valid;
  logic [13:0] step_address;
  logic [4:0]  step_element;
  logic [1:0]  step_eew;
  logic        step_pass;
  logic        step_here;
  logic        step_last;
  logic        step_final;
  logic        active;
  logic        emit;
  logic        store_mode;

  logic        request_q_valid;
  logic        valid_next;
  logic        store_next;
  logic        request_q_store;
  logic        request_q_last;
  load_t       request_q;
  logic [63:0] data_q;
  logic [7:0]  mask_q;
  logic        pass_q;

  load_t       step_load;
  logic [4:0]  image_byte;
  logic [63:0] image_word;
  logic [63:0] first_word;
  logic [2:0]  held_offset;
  logic [4:0]  held_element;
  logic [1:0]  held_eew;
  logic        held_pass;
  logic [2:0]  shift;
  logic [63:0] step_data;
  logic [7:0]  step_mask;

  load_t       head;
  logic        due;
  logic        present_fresh;
  load_t       presented;

  // Keep the operating mode and the per-start values
  always_ff @(posedge clk) begin
    if (rst) begin
      store_mode_q <= 1'b0;
    end else if (store_start) begin
      store_mode_q <= 1'b1;
    end else if (load_start) begin
      store_mode_q <= 1'b0;
    end
  end

  // Follow the claimed images while the generator is free. A store that starts right after a
  // one-element store reads its first element from the claim itself, a cycle before this copy follows.
  always_ff @(posedge clk) begin
    if (!active || (emit && step_last)) begin
      image_base_q <= start_image;
    end
    if (load_start && here) begin
      seq_q <= start_seq;
    end
  end

  assign store_mode = store_start | (store_mode_q & ~load_start);

  // Generate the element addresses
  vlsu_addr_gen u_addr_gen (
    .clk               (clk),
    .rst               (rst),
    .start             ((load_start | store_start) & here),
    .start_address     (start_address),
    .start_stride      (start_stride),
    .start_count       (start_count),
    .start_eew         (start_eew),
    .start_two_passes  (start_two_passes),
    .start_second_here (start_second_here),
    .emit              (emit),
    .step_valid        (step_valid),
    .step_address      (step_address),
    .step_element      (step_element),
    .step_eew          (step_eew),
    .step_pass         (step_pass),
    .step_here         (step_here),
    .step_last         (step_last),
    .step_final        (step_final),
    .remaining         (remaining),
    .active            (active),
    .held_offset       (held_offset),
    .held_element      (held_element),
    .held_eew          (held_eew),
    .held_pass         (held_pass)
  );

  // Describe the step as a bank request
  assign step_load.seq     = load_start ? start_seq : seq_q;
  assign step_load.element = step_element;
  assign step_load.eew     = step_eew;
  assign step_load.bank    = line_bank(step_address[5:3], step_address[13:6], hash);
  assign step_load.row     = step_address[13:6];
  assign step_load.offset  = step_address[2:0];

  // Extract the store element and move it to its byte in the bank word
  vlsu_store_buffer u_store_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (image_write),
    .write_entry  (image_entry),
    .write_data   (image_data),
    .read_entry   (image_base_q + 2'(held_pass)),
    .read_quarter (image_byte[4:3]),
    .read_data    (image_word),
    .first_entry  (start_image),
    .first_data   (first_word)
  );

  // Take the first element of a new store from registers that are already stable.
  // The generator state would add the start select ahead of the image read.
  assign image_byte = held_element << held_eew;
  assign shift      = held_offset - image_byte[2:0];
  assign step_data  = store_start ? rotate_bytes(first_word, start_address[2:0])
                                  : rotate_bytes(image_word, shift);
  assign step_mask  = element_mask(step_eew);

  // Choose the replay head or the fresh element
  vlsu_replay_queue #(
    .DEPTH (REPLAY_DEPTH)
  ) u_replay (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .age_limit   (age_limit),
    .fresh_next  (valid_next & ~store_next),
    .push        (present_fresh & ~grant),
    .push_entry  (request_q),
    .pop         (due & grant),
    .head        (head),
    .due         (due),
    .empty       (replay_empty),
    .full        (replay_full)
  );

  assign present_fresh = request_q_valid & ~request_q_store & ~due;
  assign presented     = due ? head : request_q;

  assign request_valid = due | request_q_valid;
  assign request_store = ~due & request_q_store;
  assign request_bank  = presented.bank;
  assign request_row   = presented.row;
  assign request_key   = request_store ? {4'd0, presented.element, pass_q}
                                      : {presented.seq, presented.element};
  assign request_data  = data_q;
  assign request_mask  = mask_q;

  assign request_response.tag     = presented.seq[3:0];
  assign request_response.element = presented.element;
  assign request_response.eew     = presented.eew;
  assign request_response.bank    = presented.bank;
  assign request_response.offset  = presented.offset;

  // Load the request register
  assign emit = store_mode ? store_advance
                           : step_valid & (~request_q_valid | present_fresh);

  always_comb begin
    if (store_mode) begin
      valid_next = store_advance ? step_valid & step_here : request_q_valid & ~grant;
    end else if (emit) begin
      valid_next = 1'b1;
    end else begin
      valid_next = request_q_valid & ~present_fresh;
    end
    store_next = emit ? store_mode : request_q_store;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q_valid <= 1'b0;
      request_q_store <= 1'b0;
    end else begin
      request_q_valid <= valid_next;
      request_q_store <= store_next;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      request_q       <= step_load;
      request_q_last  <= step_last;
      pass_q          <= step_pass;
      data_q          <= step_data;
      mask_q          <= step_mask << step_address[2:0];
    end
  end

  // Free an image entry once its last element has been cut out into the holding register
  always_ff @(posedge clk) begin
    if (rst) begin
      image_release <= 1'b0;
    end else begin
      image_release <= store_mode & emit & step_valid & step_here & step_final;
    end
  end

  assign conflict       = request_valid & ~grant;
  assign load_can_start = ~active & (~request_q_valid | present_fresh);
  assign load_drained   = ~active & (~request_q_valid | request_q_store) & replay_empty;
  assign generator_idle = ~active;
  assign hold           = request_q_valid & request_q_store;
  assign hold_last      = request_q_last;

  no_load_in_store_mode: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    store_mode_q |-> replay_empty);

endmodule
