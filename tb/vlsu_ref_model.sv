// Reference model of the VLSU bank slice

// Micro-op fields, most significant first, as packed in uop_data[50:0]
typedef struct packed {
  logic [5:0]  id;
  logic [13:0] stride;
  logic [13:0] base;
  logic [5:0]  vl;
  logic [4:0]  vd;
  logic [1:0]  eew;
  logic [2:0]  nf_m1;
  logic        store;
} uop_fields_t;

typedef struct {
  int unsigned serial;
  int          pass;
  logic [4:0]  register;
  logic [1:0]  quarter;
  logic [7:0]  be;
  logic [63:0] data;
  logic [7:0]  known;
} wb_beat_t;

typedef struct {
  int unsigned serial;
  logic [5:0]  id;
  bit          store;
} done_t;

class vlsu_uop;
  uop_fields_t  code;
  logic [255:0] image[8];
  int           image_gap;
  int           image_delay;
  int unsigned  serial;
  bit           illegal;
  int           accept_cycle;
  int           first_beat_cycle;
  int           beats_before;
  int           done_cycle;
  bit           lines[256];

  function new();
    image_gap = 0;
    image_delay = 0;
    serial = 0;
    illegal = 0;
    accept_cycle = -1;
    first_beat_cycle = -1;
    beats_before = 0;
    done_cycle = -1;
    foreach (lines[i]) lines[i] = 0;
    foreach (image[i]) image[i] = '0;
  endfunction

  function int elem_bytes();
    return 1 << code.eew;
  endfunction

  function int fields();
    return int'(code.nf_m1) + 1;
  endfunction

  function int elements();
    return int'(code.vl) * fields();
  endfunction

  function logic [127:0] packed_data();
    return {77'd0, code};
  endfunction

  function int unsigned address(int element, int field);
    return (int'(code.base) + element * int'(code.stride) + field * elem_bytes()) & 16383;
  endfunction

  // Mark the lines that the elements touch
  function void find_lines();
    foreach (lines[i]) lines[i] = 0;
    for (int i = 0; i < int'(code.vl); i++)
      for (int field = 0; field < fields(); field++)
        lines[address(i, field) >> 6] = 1;
  endfunction

  function string describe();
    return $sformatf("%s serial %0d id %0d nf %0d sew %0d vd %0d vl %0d base %0d stride %0d",
                     code.store ? "store" : "load", serial, code.id, fields(), 8 * elem_bytes(), code.vd,
                     code.vl, code.base, code.stride);
  endfunction
endclass

// Writeback images of one pass, one list of beats per lane
class vlsu_drain_group;
  int unsigned serial;
  int          pass;
  wb_beat_t    lane_beats[4][$];

  function bit empty();
    for (int lane = 0; lane < 4; lane++)
      if (lane_beats[lane].size() != 0) return 0;
    return 1;
  endfunction
endclass

class vlsu_ref_model;
  // Array as the banks hold it, with a known flag per byte
  logic [63:0] bank_word[8][256];
  logic [7:0]  bank_known[8][256];
  bit          hash;

  // Vector registers as the loads leave them
  logic [255:0] vreg[32];
  logic [31:0]  vreg_known[32];

  vlsu_drain_group groups[$];
  done_t           dones[$];

  function new();
    hash = 0;
    invalidate_array();
    forget_registers();
  endfunction

  function void invalidate_array();
    for (int bank = 0; bank < 8; bank++)
      for (int row = 0; row < 256; row++) begin
        bank_word[bank][row] = '0;
        bank_known[bank][row] = '0;
      end
  endfunction

  function void forget_registers();
    for (int r = 0; r < 32; r++) begin
      vreg[r] = '0;
      vreg_known[r] = '0;
    end
  endfunction

  function logic [2:0] line_hash(logic [7:0] line);
    if (!hash) return 3'd0;
    return line[2:0] ^ line[5:3] ^ {1'b0, line[7:6]};
  endfunction

  function int bank_of(int unsigned address);
    logic [13:0] a;
    a = address[13:0];
    return int'(a[5:3] ^ line_hash(a[13:6]));
  endfunction

  function void read_byte(int unsigned address, output logic [7:0] data, output bit known);
    logic [13:0] a;
    int bank;
    a = address[13:0];
    bank = bank_of(a);
    data = bank_word[bank][a[13:6]][8 * a[2:0] +: 8];
    known = bank_known[bank][a[13:6]][a[2:0]];
  endfunction

  function void write_byte(int unsigned address, logic [7:0] data);
    logic [13:0] a;
    int bank;
    a = address[13:0];
    bank = bank_of(a);
    bank_word[bank][a[13:6]][8 * a[2:0] +: 8] = data;
    bank_known[bank][a[13:6]][a[2:0]] = 1'b1;
  endfunction

  function void refill(int line, logic [511:0] data);
    for (int word = 0; word < 8; word++) begin
      int bank;
      bank = word ^ int'(line_hash(line[7:0]));
      bank_word[bank][line] = data[64 * word +: 64];
      bank_known[bank][line] = 8'hff;
    end
  endfunction

  function void evict(int line, output logic [511:0] data, output logic [63:0] known);
    for (int word = 0; word < 8; word++) begin
      int bank;
      bank = word ^ int'(line_hash(line[7:0]));
      data[64 * word +: 64] = bank_word[bank][line];
      known[8 * word +: 8] = bank_known[bank][line];
    end
  endfunction

  function bit line_known(int line);
    for (int word = 0; word < 8; word++)
      if (bank_known[word][line] != 8'hff) return 0;
    return 1;
  endfunction

  // Execute one micro-op in acceptance order
  function void accept(vlsu_uop uop);
    int bytes;
    int count;
    bytes = uop.elem_bytes();
    dones.push_back('{uop.serial, uop.code.id, uop.code.store});
    if (uop.illegal) return;

    // Store in age order, by element and then by field
    if (uop.code.store) begin
      for (int i = 0; i < int'(uop.code.vl); i++)
        for (int field = 0; field < uop.fields(); field++)
          for (int k = 0; k < bytes; k++)
            write_byte(uop.address(i, field) + k, uop.image[field][8 * (i * bytes + k) +: 8]);
      return;
    end

    // Load into images, then cut the images into quarter beats
    count = int'(uop.code.vl) * bytes;
    for (int pass = 0; pass * 4 < uop.fields(); pass++) begin
      vlsu_drain_group group;
      group = new();
      group.serial = uop.serial;
      group.pass = pass;
      for (int field = 4 * pass; field < uop.fields() && field < 4 * pass + 4; field++) begin
        logic [255:0] image;
        logic [31:0]  known;
        logic [4:0]   register;
        image = '0;
        known = '0;
        register = uop.code.vd + field[4:0];
        for (int i = 0; i < int'(uop.code.vl); i++)
          for (int k = 0; k < bytes; k++) begin
            logic [7:0] data;
            bit         flag;
            read_byte(uop.address(i, field) + k, data, flag);
            image[8 * (i * bytes + k) +: 8] = data;
            known[i * bytes + k] = flag;
          end
        for (int b = 0; b < count; b++) begin
          vreg[register][8 * b +: 8] = image[8 * b +: 8];
          vreg_known[register][b] = known[b];
        end
        for (int quarter = 0; 8 * quarter < count; quarter++) begin
          wb_beat_t beat;
          beat.serial = uop.serial;
          beat.pass = pass;
          beat.register = register;
          beat.quarter = quarter[1:0];
          beat.data = image[64 * quarter +: 64];
          beat.known = known[8 * quarter +: 8];
          for (int j = 0; j < 8; j++) beat.be[j] = (8 * quarter + j) < count;
          beat.known = beat.known & beat.be;
          group.lane_beats[field % 4].push_back(beat);
        end
      end
      groups.push_back(group);
    end
  endfunction

  // Beats still owed by one micro-op
  function int beats_left(int unsigned serial);
    int total;
    total = 0;
    foreach (groups[g])
      if (groups[g].serial == serial)
        for (int lane = 0; lane < 4; lane++) total += groups[g].lane_beats[lane].size();
    return total;
  endfunction

  function int beats_pending();
    int total;
    total = 0;
    foreach (groups[g])
      for (int lane = 0; lane < 4; lane++) total += groups[g].lane_beats[lane].size();
    return total;
  endfunction

  // Drop all work in flight, as a reset of the clk domain does
  function void drop_all();
    groups.delete();
    dones.delete();
    invalidate_array();
    forget_registers();
  endfunction
endclass
