// Segment sequencer

module vlsu_sequencer (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  port_enable,
  input  logic                  mbist_hold,
  input  logic                  mbist_active,
  input  logic                  cfg_wait,
  input  logic                  evict_waiting,
  input  logic                  line_idle,

  // micro-op entry
  input  logic                  accept,
  // verilator lint_off UNUSEDSIGNAL
  input  vlsu_pkg::uop_t        incoming,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  taken,
  input  logic                  entry_valid,
  input  vlsu_pkg::uop_t        entry,
  output logic                  ready_next,
  output logic                  pop,

  // lane starts
  output logic                  load_start,
  output logic                  store_start,
  output logic [3:0]            here,
  output logic [3:0][13:0]      start_address,
  output logic [13:0]           start_stride,
  output logic [5:0]            start_count,
  output logic [1:0]            start_eew,
  output logic [4:0]            start_seq,
  output logic                  start_two_passes,
  output logic [3:0]            start_second_here,
  output logic [3:0][1:0]       start_image,
  output logic                  store_advance,

  // lane state
  input  logic [3:0]            load_can_start,
  input  logic [3:0]            load_drained,
  input  logic [3:0]            generator_idle,
  input  logic [3:0]            hold,
  input  logic [3:0]            hold_last,
  input  logic [3:0][5:0]       remaining,
  input  logic [3:0]            replay_empty,
  input  logic [3:0]            conflict,
  input  logic [3:0]            grant,
  input  logic [3:0]            image_release,

  // store images
  input  logic                  st_valid,
  output logic                  st_ready,
  output logic [3:0]            image_write,
  output logic [3:0][1:0]       image_entry,

  // return buffers
  output logic                  allocate,
  output logic [3:0]            allocate_tag,
  output logic [3:0][5:0]       allocate_count,
  input  logic [3:0][15:0]      complete,
  output logic [3:0]            read_valid,
  output logic [3:0]            read_tag,
  output logic [1:0]            read_quarter,
  output logic [7:0]            read_enables,
  output logic [3:0][4:0]       read_register,

  // completion
  output logic                  uop_done,
  output logic [5:0]            uop_done_id,
  output logic                  store_accepting,
  output logic                  stores_outstanding,
  output logic                  slice_idle
);

  import vlsu_pkg::*;

  localparam int DONE_DEPTH = 16;

  // Decode register
  logic             decode_valid;
  logic             decode_store;
  logic [2:0]       decode_nf_m1;
  logic [1:0]       decode_eew;
  logic [4:0]       decode_vd;
  logic [5:0]       decode_vl;
  logic [13:0]      decode_stride;
  logic [3:0][13:0] decode_address;
  logic             decode_pass;
  logic [4:0]       decode_seq;
  logic             decode_two_passes;
  logic             decode_last_pass;
  logic             decode_consumed;

  logic [5:0]       entry_vl;
  logic             entry_two_passes;

  logic [4:0]       alloc_seq;
  logic [4:0]       head_seq;
  logic [4:0]       tags_reserved;

  logic             images_ready;
  logic [3:0][1:0]  claim_pointer;
  logic [1:0]       stores_running;
  logic             store_granted;
  logic [1:0]       store_written_delay;

  // Clamp the element count, so an illegal micro-op cannot stall a generator
  function automatic logic [5:0] clamp_vl(input logic [5:0] vl);
    if (vl == 6'd0) begin
      clamp_vl = 6'd1;
    end else if (vl > 6'd32) begin
      clamp_vl = 6'd32;
    end else begin
      clamp_vl = vl;
    end
  endfunction

  assign entry_vl         = clamp_vl(entry.vl);
  assign entry_two_passes = entry.nf_m1[2];

  assign decode_two_passes = decode_nf_m1[2];
  assign decode_last_pass  = decode_pass | ~decode_two_passes;

  // Start a load pass when every lane can take it at this edge
  assign load_start  = decode_valid & ~decode_store & (&load_can_start) & (stores_running == 2'd0);

  // Start a store once its images are in and the loads have left the lanes
  assign store_start = decode_valid & decode_store & (&load_drained) & (&generator_idle) & images_ready;

  assign decode_consumed = store_start | (load_start & decode_last_pass);
  assign pop             = entry_valid & (~decode_valid | decode_consumed);

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else if (pop) begin
      decode_valid <= 1'b1;
    end else if (decode_consumed) begin
      decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      decode_store  <= entry.store;
      decode_nf_m1  <= entry.nf_m1;
      decode_eew    <= entry.eew;
      decode_vd     <= entry.vd;
      decode_vl     <= entry_vl;
      decode_stride <= entry.stride;
      decode_pass   <= 1'b0;
      decode_seq    <= alloc_seq;
      for (int lane = 0; lane < 4; lane++) begin
        decode_address[lane] <= entry.base + (14'(lane) << entry.eew);
      end
    end else if (load_start) begin
      decode_pass <= 1'b1;
      decode_seq  <= decode_seq + 5'd1;
      for (int lane = 0; lane < 4; lane++) begin
        decode_address[lane] <= decode_address[lane] + (14'd4 << decode_eew);
      end
    end
  end

  // Describe the start to the lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (decode_store || !decode_pass) begin
        here[lane] = 3'(lane) <= decode_nf_m1;
      end else begin
        here[lane] = 3'(lane + 4) <= decode_nf_m1 && decode_two_passes;
      end
      start_second_here[lane] = decode_two_passes && 3'(lane + 4) <= decode_nf_m1;
      start_image[lane]       = claim_pointer[lane];
      start_address[lane]     = decode_address[lane];
    end
  end

  assign start_stride     = decode_stride;
  assign start_count      = decode_vl;
  assign start_eew        = decode_eew;
  assign start_seq        = decode_seq;
  assign start_two_passes = decode_store & decode_two_passes;

  // Acceptance throttle
  logic [3:0] lanes_within;
  logic [3:0] decode_within;
  logic [3:0] ahead_within;
  logic       entry_load;
  logic       entry_one_step;
  logic       entry_two_steps;
  logic       lanes_soon;
  logic       lanes_in_time;
  logic       store_ahead;
  logic       entry_free;
  logic       lanes_steady;
  logic       next_in_time;
  logic [5:0] tags_after;
  logic       tags_free;
  logic [4:0] done_count;
  logic       done_room;

  // Tell whether a pass of count elements, doubled for two passes, takes at most limit steps
  function automatic logic steps_at_most(input logic [5:0] count, input logic two_passes,
                                         input logic [2:0] limit);
    steps_at_most = (7'(count) << two_passes) <= 7'(limit);
  endfunction

  // Count steps ahead in the lanes and in the decode register as flags: bit k means at most k steps
  always_comb begin
    for (int limit = 0; limit < 4; limit++) begin
      lanes_within[limit]  = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        lanes_within[limit] = lanes_within[limit] & steps_at_most(remaining[lane], 1'b0, 3'(limit));
      end
      decode_within[limit] = !decode_valid || decode_store || steps_at_most(decode_vl, ~decode_last_pass, 3'(limit));
    end
    for (int limit = 0; limit < 4; limit++) begin
      ahead_within[limit] = 1'b0;
      for (int split = 0; split <= limit; split++) begin
        ahead_within[limit] = ahead_within[limit] | (lanes_within[split] & decode_within[limit - split]);
      end
    end
  end

  // Find whether the lanes can take one more micro-op at the second or third edge from now. The
  // micro-op in the entry cannot start before the second.
  assign entry_load      = entry_valid & ~entry.store;
  assign entry_one_step  = steps_at_most(entry_vl, entry_two_passes, 3'd1);
  assign entry_two_steps = steps_at_most(entry_vl, entry_two_passes, 3'd2);
  assign lanes_soon      = entry_load ? entry_one_step & ahead_within[1] : ahead_within[2];
  assign lanes_in_time   = !entry_load ? ahead_within[3]
                         : entry_one_step ? ahead_within[2] : entry_two_steps & ahead_within[1];

  assign store_ahead  = (entry_valid & entry.store) | (decode_valid & decode_store) | (stores_running != 2'd0)
                      | (accept & incoming.store);
  assign entry_free   = ~accept & (~entry_valid | pop);
  assign lanes_steady = (&replay_empty) & ~(|conflict);

  // A load accepted next cycle starts at the third edge. Loads ahead of it must have left the
  // entry by then, which only holds while no lane is replaying, so otherwise wait for a free entry.
  // Behind a store the start waits for the store anyway, and only the entry limits acceptance.
  always_comb begin
    if (store_ahead) begin
      next_in_time = entry_free;
    end else if (accept) begin
      next_in_time = lanes_steady && lanes_soon && !incoming.nf_m1[2] && incoming.vl <= 6'd1;
    end else begin
      next_in_time = lanes_in_time && (lanes_steady || entry_free);
    end
  end

  // Keep two tags and one completion entry for the micro-op of the next cycle
  assign tags_after = 6'(tags_reserved)
                    + (entry_valid && !entry.store ? 6'(entry_two_passes) + 6'd1 : 6'd0)
                    + (accept && !incoming.store ? 6'(incoming.nf_m1[2]) + 6'd1 : 6'd0);
  assign tags_free  = tags_after <= 6'd14;
  assign done_room  = 6'(done_count) + 6'(taken) + 6'(accept) <= 6'(DONE_DEPTH - 1);

  assign ready_next = ~mbist_hold & ~cfg_wait & ~evict_waiting & tags_free & done_room & next_in_time;

  // Store stepping
  assign store_advance = &(~hold | grant);
  assign store_granted = store_advance & |(hold & hold_last);

  // Credit a store three edges after its last grant, when even a read-modify-write has written the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      stores_running      <= 2'd0;
      store_written_delay <= 2'd0;
    end else begin
      stores_running      <= stores_running + 2'(store_start) - 2'(store_granted);
      store_written_delay <= {store_written_delay[0], store_granted};
    end
  end

  // Store images
  logic            image_offered_q;
  logic            image_ready_q;
  logic            image_presented_q;
  logic            image_taken;
  logic            new_store;
  logic [2:0]      image_field;
  logic [3:0]      image_left;
  logic            queued_valid;
  logic [3:0]      queued_count;
  logic [2:0]      field_now;
  logic [3:0]      left_now;
  logic            queued_now;
  logic [3:0]      queued_count_now;
  logic            current_done;
  logic            current_many;
  logic            next_valid;
  logic            next_pair;
  logic            next_many;
  logic            two_owed;
  logic [1:0]      lane_now;
  logic [1:0]      lane_after;
  logic [3:0][2:0] used;
  logic [3:0][2:0] used_now;
  logic [3:0][2:0] free;
  logic [3:0]      written;
  logic [3:0]      one_free;
  logic [3:0]      two_free;
  logic            room_next;
  logic [3:0][1:0] write_pointer;
  logic [3:0][1:0] pointer_now;
  logic [4:0]      images_pending;
  logic [4:0]      images_next;
  logic [4:0]      images_needed;
  logic            images_ready_q;
  logic            images_short_q;

  always_ff @(posedge clk) begin
    image_offered_q <= st_valid;
  end

  assign image_taken = image_offered_q & image_presented_q;
  assign new_store   = taken & entry.store;

  // Step to the next field, then to the store queued behind once every image is in
  always_comb begin
    field_now        = image_field + 3'(image_taken);
    left_now         = image_left - 4'(image_taken);
    queued_now       = queued_valid;
    queued_count_now = queued_count;
    if (left_now == 4'd0 && queued_valid) begin
      field_now  = 3'd0;
      left_now   = queued_count;
      queued_now = 1'b0;
    end
    if (new_store) begin
      if (left_now == 4'd0) begin
        field_now = 3'd0;
        left_now  = 4'(entry.nf_m1) + 4'd1;
      end else begin
        queued_now       = 1'b1;
        queued_count_now = 4'(entry.nf_m1) + 4'd1;
      end
    end
  end

  // Count the image entries in use per lane. An entry is in use from its image transfer until
  // the lane has cut out its last element.
  always_comb begin
    pointer_now = write_pointer;
    if (image_taken) begin
      pointer_now[image_field[1:0]] = write_pointer[image_field[1:0]] + 2'd1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      written[lane]     = image_taken && image_field[1:0] == 2'(lane);
      used_now[lane]    = used[lane] + 3'(written[lane]) - 3'(image_release[lane]);
      free[lane]        = 3'd4 - used[lane] + 3'(image_release[lane]);
      one_free[lane]    = written[lane] ? free[lane] > 3'd1 : free[lane] > 3'd0;
      two_free[lane]    = written[lane] ? free[lane] > 3'd2 : free[lane] > 3'd1;
      image_write[lane] = image_ready_q && lane_now == 2'(lane);
      image_entry[lane] = pointer_now[lane];
    end
  end

  // Offer st_ready for the next cycle only if its image has a free entry, whether or not an
  // image is taken at this edge, since that transfer is known one cycle later. The images owed
  // are judged from the registers directly, to keep the transfer off a long path.
  assign current_done = image_left == 4'(image_taken);
  assign current_many = image_left > 4'(image_taken) + 4'd1;
  assign next_valid   = queued_valid | new_store;
  assign next_pair    = queued_valid ? queued_count > 4'd1 : entry.nf_m1 != 3'd0;
  assign next_many    = next_pair | (queued_valid & new_store);
  assign two_owed     = current_done ? next_valid & next_many : current_many | next_valid;
  assign lane_now     = current_done ? 2'd0 : image_field[1:0] + 2'(image_taken);
  assign lane_after   = current_done ? 2'(next_pair) : current_many ? lane_now + 2'd1 : 2'd0;

  always_comb begin
    if (image_ready_q) begin
      room_next = two_owed && (lane_after == lane_now ? two_free[lane_after] : one_free[lane_after]);
    end else begin
      room_next = (!current_done || next_valid) && one_free[lane_now];
    end
  end

  // Count buffered images that no store has claimed, and tell the decoded store when its last one
  // is in, already in the cycle after that transfer
  assign images_next   = images_pending + 5'(image_taken) - (store_start ? 5'(decode_nf_m1) + 5'd1 : 5'd0);
  assign images_needed = 5'(pop ? entry.nf_m1 : decode_nf_m1) + 5'd1;
  assign images_ready  = images_ready_q | (image_taken & images_short_q);

  // Keep taking images while MBIST waits for an idle slice, because a store that lacks its images
  // would keep the slice busy for ever.
  always_ff @(posedge clk) begin
    if (rst) begin
      image_ready_q     <= 1'b0;
      image_presented_q <= 1'b0;
      image_field       <= 3'd0;
      image_left        <= 4'd0;
      queued_valid      <= 1'b0;
      queued_count      <= 4'd0;
      used              <= '0;
      write_pointer     <= '0;
      claim_pointer     <= '0;
      images_pending    <= 5'd0;
      images_ready_q    <= 1'b0;
      images_short_q    <= 1'b0;
    end else begin
      image_ready_q     <= ~mbist_active & room_next;
      image_presented_q <= st_ready;
      image_field       <= field_now;
      image_left        <= left_now;
      queued_valid      <= queued_now;
      queued_count      <= queued_count_now;
      used              <= used_now;
      write_pointer     <= pointer_now;
      images_pending    <= images_next;
      images_ready_q    <= images_next >= images_needed;
      images_short_q    <= images_next + 5'd1 >= images_needed;
      if (store_start) begin
        for (int lane = 0; lane < 4; lane++) begin
          claim_pointer[lane] <= claim_pointer[lane] + 2'(3'(lane) <= decode_nf_m1)
                               + 2'(decode_two_passes && 3'(lane + 4) <= decode_nf_m1);
        end
      end
    end
  end

  assign st_ready = image_ready_q & port_enable;

  // Tags and the writeback drain
  logic [15:0]      armed;
  logic [5:0]       tag_bytes   [16];
  logic [1:0]       tag_beats   [16];
  logic [4:0]       tag_register[16];
  logic [3:0]       tag_lanes   [16];
  logic [5:0]       pass_bytes;
  logic [8:0]       pass_bytes_full;
  logic [3:0]       head;
  logic             head_ready;
  logic             drain_busy;
  logic [1:0]       drain_quarter;
  logic             read_issue;
  logic             last_beat;
  logic             tag_drained;

  assign pass_bytes_full = 9'(decode_vl) << decode_eew;
  assign pass_bytes      = pass_bytes_full > 9'd32 ? 6'd32 : pass_bytes_full[5:0];

  // Record the image when its pass starts
  assign allocate     = load_start;
  assign allocate_tag = decode_seq[3:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      allocate_count[lane] = here[lane] ? decode_vl : 6'd0;
    end
  end

  for (genvar tag = 0; tag < 16; tag++) begin : g_tag
    logic       tag_clk;
    logic [5:0] bytes_q;
    logic [1:0] beats_q;
    logic [4:0] register_q;
    logic [3:0] lanes_q;

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_start && decode_seq[3:0] == 4'(tag)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      bytes_q    <= pass_bytes;
      beats_q    <= 2'((pass_bytes - 6'd1) >> 3);
      register_q <= decode_vd + (decode_pass ? 5'd4 : 5'd0);
      lanes_q    <= here;
    end

    assign tag_bytes[tag]    = bytes_q;
    assign tag_beats[tag]    = beats_q;
    assign tag_register[tag] = register_q;
    assign tag_lanes[tag]    = lanes_q;
  end

  assign head          = head_seq[3:0];
  assign tags_reserved = alloc_seq - head_seq;

  always_comb begin
    head_ready = tags_reserved != 5'd0 && armed[head];
    for (int lane = 0; lane < 4; lane++) begin
      head_ready = head_ready & complete[lane][head];
    end
  end

  // Read one quarter a cycle, oldest image first
  assign read_issue   = drain_busy | head_ready;
  assign read_quarter = drain_busy ? drain_quarter : 2'd0;
  assign read_tag     = head;
  assign last_beat    = read_quarter == tag_beats[head];
  assign tag_drained  = read_issue & last_beat;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_valid[lane]    = read_issue & tag_lanes[head][lane];
      read_register[lane] = tag_register[head] + 5'(lane);
    end
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      read_enables[byte_index] = 6'({read_quarter, 3'(byte_index)}) < tag_bytes[head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_seq     <= 5'd0;
      head_seq      <= 5'd0;
      armed         <= '0;
      drain_busy    <= 1'b0;
      drain_quarter <= 2'd0;
    end else begin
      if (pop && !entry.store) begin
        alloc_seq <= alloc_seq + 5'(entry_two_passes) + 5'd1;
      end
      if (tag_drained) begin
        head_seq      <= head_seq + 5'd1;
        drain_busy    <= 1'b0;
        drain_quarter <= 2'd0;
      end else if (read_issue) begin
        drain_busy    <= 1'b1;
        drain_quarter <= read_quarter + 2'd1;
      end
      for (int tag = 0; tag < 16; tag++) begin
        if (load_start && decode_seq[3:0] == 4'(tag)) begin
          armed[tag] <= 1'b1;
        end else if (tag_drained && head == 4'(tag)) begin
          armed[tag] <= 1'b0;
        end
      end
    end
  end

  // In-order completion
  logic [5:0] done_id     [DONE_DEPTH];
  logic       done_store  [DONE_DEPTH];
  logic       done_passes [DONE_DEPTH];
  logic [3:0] done_head;
  logic [3:0] done_tail;
  logic [4:0] tags_credit;
  logic [4:0] stores_credit;
  logic       done_pop;
  logic       store_written;
  logic       head_store;
  logic       done_q;
  logic [5:0] done_id_q;
  logic [4:0] stores_in_queue;

  assign store_written = store_written_delay[1];
  assign head_store    = done_store[done_head];
  assign done_pop      = done_count != 5'd0
                       && (head_store ? stores_credit != 5'd0
                                      : 5'(done_passes[done_head]) + 5'd1 <= tags_credit);

  always_ff @(posedge clk) begin
    if (taken) begin
      done_id[done_tail]     <= entry.id;
      done_store[done_tail]  <= entry.store;
      done_passes[done_tail] <= entry_two_passes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_head       <= 4'd0;
      done_tail       <= 4'd0;
      done_count      <= 5'd0;
      tags_credit     <= 5'd0;
      stores_credit   <= 5'd0;
      stores_in_queue <= 5'd0;
      done_q          <= 1'b0;
    end else begin
      done_tail     <= done_tail + 4'(taken);
      done_head     <= done_head + 4'(done_pop);
      done_count    <= done_count + 5'(taken) - 5'(done_pop);
      tags_credit   <= tags_credit + 5'(tag_drained)
                     - (done_pop && !head_store ? 5'(done_passes[done_head]) + 5'd1 : 5'd0);
      stores_credit <= stores_credit + 5'(store_written) - 5'(done_pop & head_store);
      stores_in_queue <= stores_in_queue + 5'(taken & entry.store) - 5'(done_pop & head_store);
      done_q        <= done_pop & ~mbist_active;
    end
  end

  always_ff @(posedge clk) begin
    done_id_q <= done_id[done_head];
  end

  assign uop_done           = done_q & port_enable;
  assign uop_done_id        = done_id_q;
  assign store_accepting    = accept & incoming.store;
  assign stores_outstanding = stores_in_queue != 5'd0 | (taken & entry.store);

  // Idle
  assign slice_idle = ~entry_valid & ~decode_valid & done_count == 5'd0 & tags_reserved == 5'd0
                    & (&replay_empty) & (&generator_idle) & ~|hold & images_pending == 5'd0
                    & stores_running == 2'd0 & line_idle;

  // Checks
  tags_never_overbooked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    tags_reserved <= 5'd16);

  drain_in_two_edges: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    head_ready && !drain_busy |-> read_issue);

  images_owed_by_two_stores_at_most: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    new_store |-> !queued_valid || (image_left == 4'(image_taken)));

  image_written_to_free_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    image_ready_q |-> one_free[lane_now] && left_now != 4'd0 && lane_now == field_now[1:0]);

  image_lanes_follow_fields: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    two_owed |-> lane_after == (left_now > 4'd1 ? field_now[1:0] + 2'd1 : 2'd0));

  image_entries_never_overbooked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    used[0] <= 3'd4 && used[1] <= 3'd4 && used[2] <= 3'd4 && used[3] <= 3'd4);

  // A load taken on a ready that was given with no store ahead starts its lanes in the next cycle,
  // two edges after its transfer, unless a lane replays meanwhile. The ready was decided two cycles
  // before the load was taken.
  lanes_start_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(taken && !entry.store) && $past(!store_ahead && lanes_steady, 3)
    && $past(lanes_steady, 2) && $past(lanes_steady) && (&replay_empty) |-> load_start);

endmodule
