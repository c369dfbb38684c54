// Traffic generation

  // Build one micro-op, with random images for a store
  function automatic vlsu_uop make_uop(bit store, int fields, int eew, int vd, int vl, int base, int stride,
                                       int image_gap = 0);
    vlsu_uop uop;
    uop = new();
    uop.code.store = store;
    uop.code.nf_m1 = 3'(fields - 1);
    uop.code.eew = 2'(eew);
    uop.code.vd = 5'(vd);
    uop.code.vl = 6'(vl);
    uop.code.base = 14'(base);
    uop.code.stride = 14'(stride);
    uop.code.id = '0;
    uop.image_gap = image_gap;
    if (store)
      for (int field = 0; field < fields; field++) uop.image[field] = random_image();
    uop.find_lines();
    return uop;
  endfunction

  function automatic bit lines_usable(vlsu_uop uop);
    foreach (uop.lines[line])
      if (uop.lines[line] && (!line_resident[line] || line_lock[line] != 0)) return 0;
    return 1;
  endfunction

  // Queue a micro-op for the port, keeping the queue short so that line use stays current
  task automatic push_uop(vlsu_uop uop);
    while (uop_queue.size() >= uop_queue_depth) @(negedge clk);
    uop.serial = serial_count++;
    uop.code.id = 6'(uop.serial);
    count_lines(uop, 1);
    uop_queue.push_back(uop);
  endtask

  task automatic push_illegal(vlsu_uop uop);
    uop.illegal = 1;
    push_uop(uop);
  endtask

  task automatic push_refill(int line, logic [511:0] data);
    line_lock[line]++;
    refill_queue.push_back('{line, data});
  endtask

  task automatic push_evict(int line);
    line_lock[line]++;
    evict_queue.push_back('{line, '0});
  endtask

  function automatic bit slice_drained();
    return uop_queue.size() == 0 && uop_offer == null && outstanding.size() == 0 && model.beats_pending() == 0 &&
           image_queue.size() == 0 && refill_queue.size() == 0 && evict_queue.size() == 0 && !evict_busy;
  endfunction

  function automatic void report_drain(string what, int limit);
    fail($sformatf("%s: not drained after %0d cycles (%0d queued, %0d outstanding, %0d beats, %0d images, %0d refills, %0d evicts)",
                   what, limit, uop_queue.size() + (uop_offer != null), outstanding.size(), model.beats_pending(),
                   image_queue.size(), refill_queue.size(), evict_queue.size() + evict_busy));
    foreach (outstanding[k]) $display("  outstanding: %s", outstanding[k].describe());
    finish_run();
  endfunction

  // Wait until every queued transfer and every micro-op has completed
  task automatic drain(input string what, input int limit = 20000);
    int waited;
    waited = 0;
    while (!slice_drained() && waited <= limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited > limit) report_drain(what, limit);
    repeat (4) @(negedge clk);
  endtask

  task automatic refill_lines(int first, int last);
    for (int line = first; line <= last; line++) push_refill(line, random_line());
    drain($sformatf("refill of lines %0d to %0d", first, last));
  endtask

  // Evict lines and compare them with the model
  task automatic sweep_lines(int first, int last);
    for (int line = first; line <= last; line++) push_evict(line);
    drain($sformatf("evict of lines %0d to %0d", first, last));
  endtask

  // Compare the registers that the writeback beats left with the model
  function automatic void check_registers();
    for (int r = 0; r < register_count; r++)
      for (int b = 0; b < register_count; b++)
        if (model.vreg_known[r][b] && seen_vreg[r][8 * b +: 8] !== model.vreg[r][8 * b +: 8])
          fail($sformatf("register %0d byte %0d holds %02h, expected %02h", r, b, seen_vreg[r][8 * b +: 8],
                         model.vreg[r][8 * b +: 8]));
  endfunction

  // Random micro-op inside lines first_line to last_line, all resident and not locked
  function automatic vlsu_uop random_uop(int store_percent, int conflict_percent, int first_line, int last_line);
    for (int attempt = 0; attempt < 40; attempt++) begin
      bit      store;
      int      fields;
      int      eew;
      int      bytes;
      int      vl;
      int      vd;
      int      stride;
      int      base;
      int      span;
      int      choice;
      vlsu_uop uop;

      store = random_range(0, 99) < store_percent;
      fields = random_range(0, 3) == 0 ? random_range(5, 8) : random_range(1, 4);
      eew = random_range(0, 3);
      bytes = 1 << eew;
      vl = random_range(0, 3) == 0 ? 32 >> eew : random_range(1, 32 >> eew);
      vd = random_range(0, 32 - fields);

      choice = random_range(0, 99);
      if (choice < conflict_percent) begin
        // Strides that put lanes of one element on one bank, or elements on one row
        case (random_range(0, 4))
          0: stride = 64 << random_range(0, 7);
          1: stride = 0;
          2: stride = 16384 - (64 << random_range(0, 3));
          3: stride = 8 * random_range(1, 16);
          default: stride = bytes * random_range(1, 64);
        endcase
      end else begin
        case (random_range(0, 2))
          0: stride = fields * bytes;
          1: stride = bytes * random_range(0, 40);
          default: stride = 16384 - fields * bytes;
        endcase
      end
      stride = stride & 16383 & ~(bytes - 1);

      span = (last_line - first_line + 1) * 64;
      base = first_line * 64 + bytes * random_range(0, span / bytes - 1);
      uop = make_uop(store, fields, eew, vd, vl, base, stride);
      if (lines_usable(uop)) return uop;
    end
    return null;
  endfunction

  // Stream random micro-ops into the slice
  task automatic random_uops(int count, int store_percent, int conflict_percent, int first_line, int last_line);
    int sent;
    sent = 0;
    while (sent < count) begin
      vlsu_uop uop;
      while (uop_queue.size() >= uop_queue_depth) @(negedge clk);
      uop = random_uop(store_percent, conflict_percent, first_line, last_line);
      if (uop == null) @(negedge clk);
      else begin
        push_uop(uop);
        sent++;
      end
    end
  endtask

  // Refill and evict lines that no queued or outstanding micro-op touches
  bit line_traffic_on = 0;

  task automatic random_line_traffic(int first_line, int last_line, int gap_max, int evict_percent);
    while (line_traffic_on) begin
      int line;
      repeat (random_range(1, gap_max)) @(negedge clk);
      if (!line_traffic_on) break;
      line = random_range(first_line, last_line);
      if (line_refs[line] != 0 || line_lock[line] != 0) continue;
      if (refill_queue.size() + evict_queue.size() > 2) continue;
      if (random_range(0, 99) < evict_percent) push_evict(line);
      else push_refill(line, random_line());
    end
  endtask

  function automatic void set_gaps(int uop_max, int image_max, int line_max);
    uop_gap_min = 0;
    uop_gap_max = uop_max;
    image_gap_min = 0;
    image_gap_max = image_max;
    line_gap_min = 0;
    line_gap_max = line_max;
  endfunction
