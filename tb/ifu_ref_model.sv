`timescale 1ns/1ps

package ifu_ref_model;

  localparam int WAVES = 32;
  localparam int QUEUES = 6;
  localparam int SALU = 4;
  localparam int SEGMENT_LIMIT = 4096;

  // redirect kinds
  localparam bit [1:0] KIND_LAUNCH = 2'd0;
  localparam bit [1:0] KIND_TAKEN = 2'd1;
  localparam bit [1:0] KIND_NOT_TAKEN = 2'd2;
  localparam bit [1:0] KIND_STOP = 2'd3;

  // fault kinds in a fault slot
  localparam bit [1:0] FAULT_TEMPLATE = 2'd1;
  localparam bit [1:0] FAULT_FILL = 2'd2;

  function automatic string queue_name(int q);
    case (q)
      0: return "valu0";
      1: return "valu1";
      2: return "sfu";
      3: return "tex";
      4: return "salu";
      5: return "exp";
      default: return "none";
    endcase
  endfunction

  // program image
  class ifu_image;
    bit [63:0] words [bit [44:0]];
    bit bad_line [bit [42:0]];

    function bit [63:0] word(bit [44:0] address);
      if (words.exists(address))
        return words[address];
      return 64'h0;
    endfunction

    function void write(bit [44:0] address, bit [63:0] data);
      words[address] = data;
    endfunction

    function bit [255:0] line(bit [42:0] address);
      bit [255:0] data;
      for (int k = 0; k < 4; k++)
        data[64*k +: 64] = word({address, 2'(k)});
      return data;
    endfunction

    function bit line_error(bit [42:0] address);
      return bad_line.exists(address) && bad_line[address];
    endfunction

    function void set_error(bit [42:0] address, bit value);
      bad_line[address] = value;
    endfunction
  endclass

  // one decoded bundle of a wave's path
  class ifu_bundle;
    bit [44:0] pc;
    bit [15:0] template_bits;
    int slots;
    int literals;
    int length;
    bit malformed;
    bit error;
    bit branch;
    bit straddle;
    int queue [4];
    bit [31:0] instr [4];
    bit has_literal [4];
    int literal_index [4];
    bit [31:0] literal [4];
    int pointer_seen [4];
    bit counted;

    function bit fault();
      return malformed || error;
    endfunction

    function bit [44:0] next_pc();
      return pc + 45'(length);
    endfunction
  endclass

  class ifu_decoder;
    static function ifu_bundle decode(ifu_image image, bit [44:0] pc);
      ifu_bundle b;
      bit [255:0] raw;
      bit [31:0] parcel [8];
      int count [QUEUES];
      bit seen_empty;
      int code;
      bit literal_bit;
      int used;

      b = new();
      for (int k = 0; k < 4; k++)
        raw[64*k +: 64] = image.word(pc + 45'(k));
      for (int i = 0; i < 8; i++)
        parcel[i] = raw[32*i +: 32];
      for (int q = 0; q < QUEUES; q++)
        count[q] = 0;
      b.pc = pc;
      b.template_bits = parcel[0][15:0];
      b.slots = 0;
      b.literals = 0;
      b.malformed = 0;
      b.branch = 0;
      seen_empty = 0;

      // template fields
      for (int i = 0; i < 4; i++) begin
        code = int'(b.template_bits[4*i +: 3]);
        literal_bit = b.template_bits[4*i+3];
        b.queue[i] = -1;
        b.has_literal[i] = 0;
        b.literal_index[i] = -1;
        b.pointer_seen[i] = -1;
        if (code == 0) begin
          seen_empty = 1;
          if (literal_bit)
            b.malformed = 1;
        end else begin
          if (seen_empty)
            b.malformed = 1;
          if (code == 7)
            b.malformed = 1;
          else
            count[code-1]++;
          b.queue[i] = code - 1;
          b.slots++;
        end
        if (literal_bit)
          b.literals++;
      end
      if (b.slots == 0)
        b.malformed = 1;
      for (int q = 0; q < QUEUES; q++)
        if (count[q] > 2)
          b.malformed = 1;
      used = 1 + b.slots + b.literals;
      if (used > 8)
        b.malformed = 1;

      // slots and literals
      b.length = (used + 1) / 2;
      if (b.length > 4)
        b.length = 4;
      used = 0;
      for (int i = 0; i < b.slots && i < 4; i++) begin
        b.instr[i] = parcel[1+i];
        if (b.template_bits[4*i+3] && !b.malformed) begin
          b.has_literal[i] = 1;
          b.literal_index[i] = used;
          b.literal[i] = parcel[1 + b.slots + used];
          used++;
        end
        if (!b.malformed && b.queue[i] == SALU && b.instr[i][31])
          b.branch = 1;
      end

      // fill error of the covered lines
      b.straddle = !b.malformed && (int'(pc[1:0]) + b.length > 4);
      b.error = image.line_error(pc[44:2]) || (b.straddle && image.line_error(pc[44:2] + 43'd1));
      return b;
    endfunction
  endclass

  // one expected queue entry
  class ifu_expect;
    bit [31:0] instr;
    bit [4:0] wave;
    bit literal_valid;
    bit fault;
    bit first;
    bit last;
    bit [1:0] position;
    bit [15:0] pc_bits;
    bit [31:0] literal;
    ifu_bundle bundle;
    int slot;

    function bit agrees(bit [63:0] data);
      return data[31:0] == instr && data[36:32] == wave && data[42] == literal_valid &&
             data[43] == fault && data[44] == first && data[45] == last &&
             data[47:46] == position && data[63:48] == pc_bits;
    endfunction

    function string image_text();
      return $sformatf("instr=%08h wave=%0d litv=%0d fault=%0d first=%0d last=%0d pos=%0d pc=%04h",
                       instr, wave, literal_valid, fault, first, last, position, pc_bits);
    endfunction
  endclass

  function automatic string entry_text(bit [63:0] data);
    return $sformatf("instr=%08h wave=%0d ptr=%0d litv=%0d fault=%0d first=%0d last=%0d pos=%0d pc=%04h",
                     data[31:0], data[36:32], data[41:37], data[42], data[43], data[44], data[45],
                     data[47:46], data[63:48]);
  endfunction

  // expected entries of one queue; a handle, because Verilator mishandles queue
  // methods called on an array element with a computed index
  class ifu_slot_list;
    ifu_expect items [$];
  endclass

  // path from one redirect to the next park
  class ifu_segment;
    int wave;
    bit [44:0] start;
    ifu_bundle bundles [$];
    ifu_slot_list wanted [QUEUES];
    int passed [QUEUES];
    bit open;
    bit parks;
    int park_index;

    function new(ifu_image image, int wave, bit [44:0] start);
      bit [44:0] pc;
      ifu_bundle b;
      ifu_expect e;
      ifu_slot_list list;
      this.wave = wave;
      this.start = start;
      open = 0;
      parks = 0;
      park_index = -1;
      for (int q = 0; q < QUEUES; q++) begin
        passed[q] = 0;
        wanted[q] = new();
      end
      pc = start;
      while (bundles.size() < SEGMENT_LIMIT) begin
        b = ifu_decoder::decode(image, pc);
        bundles.push_back(b);
        if (b.fault()) begin
          e = new();
          e.instr = {14'b0, b.malformed ? FAULT_TEMPLATE : FAULT_FILL, b.template_bits};
          e.wave = 5'(wave);
          e.literal_valid = 0;
          e.fault = 1;
          e.first = 1;
          e.last = 1;
          e.position = 0;
          e.pc_bits = pc[15:0];
          e.bundle = b;
          e.slot = 0;
          list = wanted[SALU];
          park_index = list.items.size();
          list.items.push_back(e);
          parks = 1;
          break;
        end
        for (int i = 0; i < b.slots; i++) begin
          e = new();
          e.instr = b.instr[i];
          e.wave = 5'(wave);
          e.literal_valid = b.has_literal[i];
          e.fault = 0;
          e.first = (i == 0);
          e.last = (i == b.slots - 1);
          e.position = 2'(i);
          e.pc_bits = pc[15:0];
          e.literal = b.literal[i];
          e.bundle = b;
          e.slot = i;
          list = wanted[b.queue[i]];
          if (b.queue[i] == SALU && b.instr[i][31] && park_index < 0 && b.branch)
            park_index = list.items.size();
          list.items.push_back(e);
        end
        if (b.branch) begin
          parks = 1;
          break;
        end
        park_index = -1;
        pc = b.next_pc();
      end
    endfunction

    function ifu_bundle last_bundle();
      return bundles[bundles.size() - 1];
    endfunction

    function int slot_count();
      int n = 0;
      for (int q = 0; q < QUEUES; q++)
        n += wanted[q].items.size();
      return n;
    endfunction

    // slots of queue q in the first n bundles
    function int prefix_count(int q, int n);
      int c = 0;
      ifu_slot_list list = wanted[q];
      foreach (list.items[k])
        if (bundle_number(list.items[k].bundle) < n)
          c++;
      return c;
    endfunction

    function int bundle_number(ifu_bundle b);
      foreach (bundles[k])
        if (bundles[k] == b)
          return k;
      return -1;
    endfunction
  endclass

  class ifu_wave_track;
    ifu_segment segments [$];
    int current [QUEUES];
    int position [QUEUES];
    bit idle;

    function new();
      reset();
    endfunction

    function void reset();
      segments.delete();
      for (int q = 0; q < QUEUES; q++) begin
        current[q] = 0;
        position[q] = 0;
      end
      idle = 1;
    endfunction

    function int consumed(int q, int index);
      if (current[q] > index)
        return segments[index].passed[q];
      if (current[q] == index)
        return position[q];
      return 0;
    endfunction

    // parked when the slot that parked the last segment has been popped
    function bit parked();
      ifu_segment s;
      int index;
      if (segments.size() == 0)
        return 0;
      index = segments.size() - 1;
      s = segments[index];
      if (!s.parks || s.open)
        return 0;
      return consumed(SALU, index) > s.park_index;
    endfunction
  endclass

  class ifu_model;
    ifu_image image;
    ifu_wave_track track [WAVES];
    int faults_seen [WAVES];

    function new(ifu_image image);
      this.image = image;
      for (int w = 0; w < WAVES; w++) begin
        track[w] = new();
        faults_seen[w] = 0;
      end
    endfunction

    function void core_reset();
      for (int w = 0; w < WAVES; w++)
        track[w].reset();
    endfunction

    function void cut(int w);
      ifu_wave_track t = track[w];
      if (t.segments.size() != 0 && !t.idle && !t.parked())
        t.segments[t.segments.size() - 1].open = 1;
    endfunction

    function void append(int w, bit [44:0] pc);
      ifu_segment s = new(image, w, pc);
      ifu_wave_track t = track[w];
      t.segments.push_back(s);
      t.idle = 0;
    endfunction

    // a redirect accepted at the redirect port
    function void redirect(int w, bit [1:0] kind, bit [44:0] pc);
      ifu_wave_track t = track[w];
      case (kind)
        KIND_LAUNCH: begin
          cut(w);
          append(w, pc);
        end
        KIND_TAKEN: begin
          if (!t.idle) begin
            cut(w);
            append(w, pc);
          end
        end
        KIND_NOT_TAKEN: begin
          // a wave parked by a fault resumes at the faulting bundle
          if (!t.idle && t.parked()) begin
            if (t.segments[t.segments.size() - 1].last_bundle().fault())
              append(w, t.segments[t.segments.size() - 1].last_bundle().pc);
            else
              append(w, t.segments[t.segments.size() - 1].last_bundle().next_pc());
          end
        end
        default: begin
          cut(w);
          t.idle = 1;
        end
      endcase
    endfunction

    // match one popped entry of queue q; returns the expectation or null with a reason
    function ifu_expect match(int q, bit [63:0] data, output string why);
      int w = int'(data[36:32]);
      ifu_wave_track t = track[w];
      ifu_segment s;
      ifu_expect e;
      why = "";
      forever begin
        if (t.current[q] >= t.segments.size()) begin
          why = "no slot expected for this wave";
          return null;
        end
        s = t.segments[t.current[q]];
        if (t.position[q] < s.wanted[q].items.size()) begin
          e = s.wanted[q].items[t.position[q]];
          if (e.agrees(data) && (data[42] || data[41:37] == 5'd0)) begin
            t.position[q]++;
            if (e.fault)
              faults_seen[w]++;
            return e;
          end
          if (!s.open || t.current[q] == t.segments.size() - 1) begin
            why = $sformatf("expected %s", e.image_text());
            return null;
          end
        end else if (t.current[q] == t.segments.size() - 1) begin
          why = "beyond the end of the wave's expected path";
          return null;
        end
        s.passed[q] = t.position[q];
        t.current[q]++;
        t.position[q] = 0;
      end
    endfunction

    // literals of one bundle share a row group, lanes in literal order
    function string check_pointer(ifu_expect e, bit [4:0] pointer);
      ifu_bundle b = e.bundle;
      int j = b.literal_index[e.slot];
      b.pointer_seen[j] = int'(pointer);
      for (int k = 0; k < 4; k++) begin
        if (k == j || b.pointer_seen[k] < 0)
          continue;
        if (b.pointer_seen[k][4:2] != pointer[4:2])
          return $sformatf("literal %0d at pointer %0d and literal %0d at pointer %0d lie in different row groups",
                           k, b.pointer_seen[k], j, pointer);
        if ((k < j) != (b.pointer_seen[k][1:0] < pointer[1:0]))
          return $sformatf("literal %0d at lane %0d and literal %0d at lane %0d are out of order",
                           k, b.pointer_seen[k][1:0], j, pointer[1:0]);
      end
      return "";
    endfunction

    // slots of closed segments not yet popped
    function int outstanding();
      int n = 0;
      for (int w = 0; w < WAVES; w++)
        foreach (track[w].segments[k]) begin
          if (track[w].segments[k].open)
            continue;
          for (int q = 0; q < QUEUES; q++)
            n += track[w].segments[k].wanted[q].items.size() - track[w].consumed(q, k);
        end
      return n;
    endfunction

    function int outstanding_wave(int w);
      int n = 0;
      foreach (track[w].segments[k]) begin
        if (track[w].segments[k].open)
          continue;
        for (int q = 0; q < QUEUES; q++)
          n += track[w].segments[k].wanted[q].items.size() - track[w].consumed(q, k);
      end
      return n;
    endfunction

    function void report_outstanding();
      for (int w = 0; w < WAVES; w++)
        if (outstanding_wave(w) != 0)
          $display("  wave %0d: %0d slots outstanding", w, outstanding_wave(w));
    endfunction

    // after a full drain closed paths are complete and cut paths end on a bundle boundary
    function string final_check();
      ifu_segment s;
      bit found;
      int c [QUEUES];
      for (int w = 0; w < WAVES; w++)
        foreach (track[w].segments[k]) begin
          s = track[w].segments[k];
          for (int q = 0; q < QUEUES; q++)
            c[q] = track[w].consumed(q, k);
          if (!s.open) begin
            for (int q = 0; q < QUEUES; q++)
              if (c[q] != s.wanted[q].items.size())
                return $sformatf("wave %0d path from pc %0h: %0d of %0d %s slots delivered",
                                 w, s.start, c[q], s.wanted[q].items.size(), queue_name(q));
            continue;
          end
          found = 0;
          for (int n = 0; n <= s.bundles.size() && !found; n++) begin
            found = 1;
            for (int q = 0; q < QUEUES; q++)
              if (s.prefix_count(q, n) != c[q])
                found = 0;
          end
          if (!found)
            return $sformatf("wave %0d path from pc %0h cut by a redirect: delivered slots (%0d %0d %0d %0d %0d %0d) are not whole bundles",
                             w, s.start, c[0], c[1], c[2], c[3], c[4], c[5]);
        end
      return "";
    endfunction
  endclass

  // literals handed out in slots and not yet released, by global wave and pointer
  class ifu_literal_table;
    bit used [1024];
    bit [31:0] value [1024];

    function new();
      clear();
    endfunction

    function void clear();
      for (int k = 0; k < 1024; k++)
        used[k] = 0;
    endfunction

    function bit in_use(int wave, int pointer);
      return used[32 * wave + pointer];
    endfunction

    function void take(int wave, int pointer, bit [31:0] literal);
      used[32 * wave + pointer] = 1;
      value[32 * wave + pointer] = literal;
    endfunction

    function void free(int wave, int pointer);
      used[32 * wave + pointer] = 0;
    endfunction

    function bit [31:0] literal(int wave, int pointer);
      return value[32 * wave + pointer];
    endfunction

    function int count(int wave);
      int n = 0;
      for (int k = 0; k < 32; k++)
        n += used[32 * wave + k];
      return n;
    endfunction

    function string leftover();
      for (int k = 0; k < 1024; k++)
        if (used[k])
          return $sformatf("wave %0d literal %0d was never released", k / 32, k % 32);
      return "";
    endfunction
  endclass

  // branch actions carried in instr[27:24] of a branch slot
  localparam int ACT_LOOP = 1;
  localparam int ACT_TAKEN = 2;
  localparam int ACT_NOT_TAKEN = 3;
  localparam int ACT_STOP = 4;
  localparam int ACT_HOLD = 5;

  // queue codes in a template
  localparam int VALU0 = 1;
  localparam int VALU1 = 2;
  localparam int SFU = 3;
  localparam int TEX = 4;
  localparam int SCALAR = 5;
  localparam int EXPORT = 6;

  // program image builder for the bench
  class ifu_program;
    ifu_image image;

    function new(ifu_image image);
      this.image = image;
    endfunction

    function bit [15:0] tpl(int c0, int c1, int c2, int c3, bit [3:0] literal_mask);
      bit [15:0] t;
      t[3:0] = {literal_mask[0], 3'(c0)};
      t[7:4] = {literal_mask[1], 3'(c1)};
      t[11:8] = {literal_mask[2], 3'(c2)};
      t[15:12] = {literal_mask[3], 3'(c3)};
      return t;
    endfunction

    function bit [31:0] random_literal();
      case ($urandom_range(0, 7))
        0: return 32'h8000_0000;
        1: return 32'h7fff_ffff;
        2: return 32'hffff_ffff;
        default: return $urandom();
      endcase
    endfunction

    // writes one bundle at pc and returns the pc after it; a branch action goes on the first salu slot
    function bit [44:0] emit(bit [44:0] pc, bit [15:0] t, int action = 0, bit [44:0] target = 0);
      bit [31:0] parcel [8];
      int slots = 0;
      int literals = 0;
      int length;
      bit branch_done = 0;
      ifu_bundle b;
      for (int i = 0; i < 8; i++)
        parcel[i] = $urandom();
      parcel[0][15:0] = t;
      for (int i = 0; i < 4; i++) begin
        if (t[4*i +: 3] != 0)
          slots++;
        if (t[4*i+3])
          literals++;
      end
      for (int i = 0; i < 4 && i < slots; i++) begin
        if (t[4*i +: 3] == 3'(SCALAR)) begin
          if (action != 0 && !branch_done) begin
            parcel[1+i] = {1'b1, 3'b0, 4'(action), 4'b0, target[19:0]};
            branch_done = 1;
          end else
            parcel[1+i][31] = 0;
        end
      end
      for (int j = 0; j < literals && 1 + slots + j < 8; j++)
        parcel[1 + slots + j] = random_literal();
      image.write(pc, {parcel[1], parcel[0]});
      b = ifu_decoder::decode(image, pc);
      length = b.malformed ? 1 : b.length;
      for (int k = 1; k < length; k++)
        image.write(pc + 45'(k), {parcel[2*k+1], parcel[2*k]});
      return pc + 45'(length);
    endfunction

    // a random well-formed template with n slots, at most two per queue
    function bit [15:0] random_template(int n, int literal_max, bit need_scalar, int exclude = 0);
      int codes [4];
      int count [7];
      bit [3:0] mask = 0;
      int literals = 0;
      int code;
      for (int c = 0; c < 7; c++)
        count[c] = 0;
      for (int i = 0; i < 4; i++) begin
        codes[i] = 0;
        if (i < n) begin
          do
            code = $urandom_range(1, 6);
          while (count[code] >= 2 || code == exclude);
          codes[i] = code;
          count[code]++;
        end
      end
      if (need_scalar && count[SCALAR] == 0)
        codes[n - 1] = SCALAR;
      for (int i = 0; i < n; i++)
        if (literals < literal_max && 1 + n + literals < 8 && $urandom_range(0, 2) == 0) begin
          mask[i] = 1;
          literals++;
        end
      return tpl(codes[0], codes[1], codes[2], codes[3], mask);
    endfunction

    // balanced four-slot patterns, three bundles give every queue two slots
    function bit [15:0] pattern(int k, bit literal);
      case (k % 3)
        0: return tpl(VALU0, VALU1, SFU, TEX, {3'b0, literal});
        1: return tpl(SCALAR, EXPORT, VALU0, VALU1, {3'b0, literal});
        default: return tpl(SFU, TEX, SCALAR, EXPORT, {3'b0, literal});
      endcase
    endfunction

    // loop of balanced bundles starting at pattern phase, a loop branch on the last one,
    // then a stop bundle
    function bit [44:0] balanced_loop(bit [44:0] start, int bundles, int literal_every, int phase = 0);
      bit [44:0] pc = start;
      int order [$];
      int swap;
      for (int k = 0; k < bundles; k++)
        order.push_back((k + phase) % 3);
      if (order[bundles - 1] == 0) begin
        swap = order[bundles - 2];
        order[bundles - 2] = 0;
        order[bundles - 1] = swap;
      end
      for (int k = 0; k < bundles; k++) begin
        if (k == bundles - 1)
          pc = emit(pc, pattern(order[k], literal_every > 0 && k % literal_every == 0), ACT_LOOP, start);
        else
          pc = emit(pc, pattern(order[k], literal_every > 0 && k % literal_every == 0));
      end
      pc = emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP);
      return pc;
    endfunction

    // four-slot bundles over three queues a, b and c, the doubled queue rotating with k
    function bit [15:0] triple(int k, int a, int b, int c, bit literal);
      case (k % 3)
        0: return tpl(a, a, b, c, {3'b0, literal});
        1: return tpl(a, b, b, c, {3'b0, literal});
        default: return tpl(a, b, c, c, {3'b0, literal});
      endcase
    endfunction

    // resident loop of seven bundles over one port's three queues; the loop branch must be
    // a salu slot, so port 1 ends on valu1, tex, exp and the branch, and port 0 offers salu
    // eight slots to nine of valu0 and of sfu, which leaves that slot free
    function bit [44:0] port_loop(bit [44:0] start, int port, int literal_every, int phase = 0);
      bit [44:0] pc = start;
      bit [15:0] t;
      bit literal;
      for (int k = 0; k < 7; k++) begin
        literal = literal_every > 0 && k % literal_every == 0 && k < 5;
        if (port == 1)
          t = k < 6 ? triple(k + phase, VALU1, TEX, EXPORT, literal) : tpl(VALU1, TEX, EXPORT, SCALAR, 0);
        else
          t = k < 5 ? triple(k, VALU0, SFU, SCALAR, literal) : tpl(VALU0, SFU, SCALAR, 0, 0);
        pc = emit(pc, t, k == 6 ? ACT_LOOP : 0, start);
      end
      pc = emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP);
      return pc;
    endfunction

    // loop of two-slot bundles that name queue a and queue b, ending on a and the branch
    function bit [44:0] pair_loop(bit [44:0] start, int a, int b, int bundles);
      bit [44:0] pc = start;
      for (int k = 0; k < bundles - 1; k++)
        pc = emit(pc, tpl(a, b, 0, 0, 0));
      pc = emit(pc, tpl(a, SCALAR, 0, 0, 0), ACT_LOOP, start);
      pc = emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP);
      return pc;
    endfunction

    // loop of bundles that name one queue once or twice each
    function bit [44:0] stream_loop(bit [44:0] start, int code, int per_bundle, int bundles);
      bit [44:0] pc = start;
      int second = per_bundle == 2 ? code : 0;
      for (int k = 0; k < bundles - 1; k++)
        pc = emit(pc, tpl(code, second, 0, 0, 0));
      if (per_bundle == 2)
        pc = emit(pc, tpl(code, code, SCALAR, 0, 0), ACT_LOOP, start);
      else
        pc = emit(pc, tpl(code, SCALAR, 0, 0, 0), ACT_LOOP, start);
      pc = emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP);
      return pc;
    endfunction

    // six four-slot bundles over a random ring of the six queues, bundle k leaving out the
    // k-th pair of neighbours, so every queue takes 4 of the 24 slots. The ring is entered
    // where the last bundle still names salu for the loop branch.
    function bit [44:0] shuffled_loop(bit [44:0] start, int literal_every);
      bit [44:0] pc = start;
      int ring [6];
      int codes [$];
      int entry;
      int pick;
      int swap;
      bit literal;
      bit [15:0] t;
      for (int k = 0; k < 6; k++)
        ring[k] = k + 1;
      for (int k = 5; k > 0; k--) begin
        pick = $urandom_range(0, k);
        swap = ring[k];
        ring[k] = ring[pick];
        ring[pick] = swap;
      end
      do
        entry = $urandom_range(0, 5);
      while (ring[(entry + 5) % 6] == SCALAR || ring[entry] == SCALAR);
      for (int k = 0; k < 6; k++) begin
        codes.delete();
        for (int m = 0; m < 6; m++)
          if (m != (entry + k) % 6 && m != (entry + k + 1) % 6)
            codes.push_back(ring[m]);
        codes.shuffle();
        literal = literal_every > 0 && k % literal_every == 0;
        t = tpl(codes[0], codes[1], codes[2], codes[3], {3'b0, literal});
        pc = emit(pc, t, k == 5 ? ACT_LOOP : 0, start);
      end
      pc = emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP);
      return pc;
    endfunction

    // loop of random bundles
    function bit [44:0] random_loop(bit [44:0] start, int bundles, int literal_max);
      bit [44:0] pc = start;
      for (int k = 0; k < bundles; k++) begin
        if (k == bundles - 1)
          pc = emit(pc, random_template($urandom_range(1, 4), literal_max, 1), ACT_LOOP, start);
        else
          pc = emit(pc, random_template($urandom_range(1, 4), literal_max, 0));
      end
      pc = emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP);
      return pc;
    endfunction

    // straight code ending in a stop
    function bit [44:0] random_run(bit [44:0] start, int bundles, int literal_max, int exclude = 0);
      bit [44:0] pc = start;
      for (int k = 0; k < bundles; k++)
        pc = emit(pc, random_template($urandom_range(1, 4), literal_max, 0, exclude));
      pc = emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP);
      return pc;
    endfunction


    // every bundle carries one slot for queue code
    function bit [44:0] single_queue_loop(bit [44:0] start, int code, int bundles);
      bit [44:0] pc = start;
      int other = code == VALU0 ? SFU : VALU0;
      for (int k = 0; k < bundles - 1; k++)
        pc = emit(pc, tpl(code, other, 0, 0, 0));
      pc = emit(pc, tpl(code, SCALAR, 0, 0, 0), ACT_LOOP, start);
      pc = emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP);
      return pc;
    endfunction

    // a straddling bundle at word 2 of a line, with fresh content each time
    function bit [44:0] straddle_code(int w);
      bit [44:0] pc = 45'h1000 + 45'(w) * 45'h400 + 45'd2;
      pc = emit(pc, tpl(VALU0, VALU1, SFU, TEX, 4'b0011));
      pc = emit(pc, random_template(2, 1, 0));
      void'(emit(pc, tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      return 45'h1000 + 45'(w) * 45'h400 + 45'd2;
    endfunction
  endclass

  // register map
  localparam bit [11:0] REG_INFO = 12'h000;
  localparam bit [11:0] REG_WEIGHT = 12'h010;
  localparam bit [11:0] REG_THRESH = 12'h020;
  localparam bit [11:0] REG_STATUS = 12'h040;
  localparam bit [11:0] REG_FAULT = 12'h044;
  localparam bit [11:0] REG_DROPPED = 12'h048;
  localparam bit [11:0] REG_SNAPSHOT = 12'h050;
  localparam bit [11:0] REG_SNAP_SLOTS = 12'h060;
  localparam bit [11:0] REG_SNAP_CYCLES = 12'h078;
  localparam bit [11:0] REG_SNAP_REFUSED = 12'h080;
  localparam bit [7:0] REVISION = 8'd2;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  class ifu_csr_model;
    int depth;
    bit [31:0] weight [4];
    bit [4:0] thresh [6];
    bit [31:0] fault;

    function new(int depth);
      this.depth = depth;
      reset();
    endfunction

    function void reset();
      for (int r = 0; r < 4; r++)
        weight[r] = 32'h11111111;
      for (int q = 0; q < 6; q++)
        thresh[q] = 5'(depth);
      fault = 0;
    endfunction

    function bit mapped(bit [11:0] address);
      if (address[1:0] != 2'b00)
        return 0;
      return address == REG_INFO || (address >= REG_WEIGHT && address <= 12'h01C) ||
             (address >= REG_THRESH && address <= 12'h034) || address == REG_STATUS ||
             address == REG_FAULT || address == REG_DROPPED || address == REG_SNAPSHOT ||
             (address >= REG_SNAP_SLOTS && address <= REG_SNAP_CYCLES) ||
             (address >= REG_SNAP_REFUSED && address <= 12'h084);
    endfunction

    function bit readable(bit [11:0] address);
      return mapped(address) && address != REG_SNAPSHOT;
    endfunction

    function bit [31:0] info();
      return {REVISION, 8'd6, 8'd32, 8'(depth)};
    endfunction

    function int clamp(int value);
      if (value > depth)
        value = depth;
      if (value < 2)
        value = 2;
      return value;
    endfunction

    // value of a register whose content the model fixes; 0 when it does not
    function bit known(bit [11:0] address, output bit [31:0] value);
      value = 0;
      if (address == REG_INFO) begin
        value = info();
        return 1;
      end
      if (address >= REG_WEIGHT && address <= 12'h01C) begin
        value = weight[(address - REG_WEIGHT) >> 2];
        return 1;
      end
      if (address >= REG_THRESH && address <= 12'h034) begin
        value = {27'd0, thresh[(address - REG_THRESH) >> 2]};
        return 1;
      end
      if (address == REG_FAULT) begin
        value = fault;
        return 1;
      end
      return 0;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] mask;
      bit [31:0] merged;
      for (int k = 0; k < 4; k++)
        mask[8*k +: 8] = {8{strobe[k]}};
      if (!mapped(address))
        return;
      if (address >= REG_WEIGHT && address <= 12'h01C) begin
        merged = (weight[(address - REG_WEIGHT) >> 2] & ~mask) | (data & mask);
        weight[(address - REG_WEIGHT) >> 2] = merged;
      end else if (address >= REG_THRESH && address <= 12'h034) begin
        if (strobe[0])
          thresh[(address - REG_THRESH) >> 2] = 5'(clamp(int'(data[4:0])));
      end else if (address == REG_FAULT) begin
        fault &= ~(data & mask);
      end
    endfunction

    // weight of wave w, with 0 taken as 1
    function int wave_weight(int w);
      int value = int'(weight[w / 8][4 * (w % 8) +: 4]);
      return value == 0 ? 1 : value;
    endfunction
  endclass

  // DROPPED by core_clk edge. A fill dropped at its handshake edge h is counted at h+2, and a
  // write performed at edge e keeps only the drop counted at e. A write that an AXI reset may
  // have abandoned leaves two counts open until a read shows which one holds.
  class ifu_dropped_model;
    bit [15:0] count;
    bit [15:0] unwritten;
    bit open;
    bit drop_at [longint];
    bit clear_at [longint];

    function new();
      count = 0;
      unwritten = 0;
      open = 0;
    endfunction

    function void dropped(longint handshake);
      drop_at[handshake] = 1;
    endfunction

    // certain is 0 when an AXI reset may abandon the write
    function void clear(longint performed, bit certain = 1);
      clear_at[performed] = certain;
    endfunction

    // the write was answered, so it was performed
    function void confirm();
      open = 0;
    endfunction

    function bit pending();
      return drop_at.size() != 0 || clear_at.size() != 0;
    endfunction

    function bit [15:0] counted(bit [15:0] value, bit drop);
      return drop && value != 16'hffff ? value + 16'd1 : value;
    endfunction

    // the edge that ends cycle c
    function void advance(longint c, bit reset);
      bit drop = drop_at.exists(c - 2);
      bit clearing = clear_at.exists(c);
      if (drop)
        drop_at.delete(c - 2);
      if (reset) begin
        count = 0;
        unwritten = 0;
      end else if (clearing) begin
        if (!clear_at[c]) begin
          unwritten = counted(count, drop);
          open = 1;
        end else
          unwritten = {15'd0, drop};
        count = {15'd0, drop};
      end else begin
        count = counted(count, drop);
        unwritten = counted(unwritten, drop);
      end
      if (clearing)
        clear_at.delete(c);
    endfunction

    // a read while nothing is pending; outcome names the count that held when two were open
    function string check(bit [31:0] value, output string outcome);
      string why;
      outcome = "";
      if (value == {16'd0, count}) begin
        if (open)
          outcome = "cleared";
        open = 0;
        return "";
      end
      if (open && value == {16'd0, unwritten}) begin
        outcome = "not cleared";
        count = unwritten;
        open = 0;
        return "";
      end
      if (open)
        why = $sformatf("reads %08h, expected %04h if the write was performed or %04h if not", value, count, unwritten);
      else
        why = $sformatf("reads %08h, expected %04h", value, count);
      outcome = "neither";

      // the count follows the design after a miss, so that later checks stand alone
      deposit(value[15:0]);
      return why;
    endfunction

    // a count written into the register between two edges
    function void deposit(bit [15:0] value);
      count = value;
      unwritten = value;
      open = 0;
    endfunction
  endclass

  // The refusal counts are exact while the bench knows every bundle that reaches R4. That
  // holds from a core reset or a full drain until a redirect starts a wave, and for the probe
  // bundles that the bench places itself. In other stretches any cycle may be a refusal, so
  // the count is kept as a range, and each bundle accepted in the stretch lowers its top.
  localparam int HISTORY = 8192;

  class ifu_refusal_model;
    int depth;
    ifu_csr_model csr;

    // steering state, valid while exact
    bit exact;
    int priority_port;
    int thresh [QUEUES];
    int occupancy [QUEUES];
    bit free1 [QUEUES];
    bit free2 [QUEUES];
    bit r4_valid [2];
    int r4_demand [2][QUEUES];
    longint arrival [2];
    int arrival_demand [2][QUEUES];
    longint accepted_at [2];

    // counter ranges, not wrapped, and the registered R4 enables (-1 when unknown)
    longint low [2];
    longint high [2];
    int lag [2];
    longint seen [2];
    longint stretch_seen [2];

    // snapshot copies, as ranges like the counts
    longint copy_low [2];
    longint copy_high [2];

    // history by edge, because a snapshot is placed only when SNAP_CYCLES is read
    longint last_edge;
    longint slot_cycle [HISTORY];
    bit was_reset [HISTORY];
    bit refused_at [2][HISTORY];
    longint low_at [2][HISTORY];
    longint high_at [2][HISTORY];
    longint seen_at [2][HISTORY];
    longint stretch_at [2][HISTORY];

    function new(ifu_csr_model csr, int depth);
      this.csr = csr;
      this.depth = depth;
      for (int e = 0; e < HISTORY; e++)
        slot_cycle[e] = -1;
      last_edge = -1;
      for (int p = 0; p < 2; p++)
        seen[p] = 0;
      clear();
    endfunction

    // state at every edge at which the core logic resets
    function void clear();
      exact = 1;
      priority_port = 0;
      for (int q = 0; q < QUEUES; q++) begin
        thresh[q] = depth;
        occupancy[q] = 0;
        free1[q] = 1;
        free2[q] = 1;
      end
      for (int p = 0; p < 2; p++) begin
        r4_valid[p] = 0;
        for (int q = 0; q < QUEUES; q++)
          r4_demand[p][q] = 0;
        arrival[p] = -1;
        accepted_at[p] = -1;
        low[p] = 0;
        high[p] = 0;
        lag[p] = 1;
        stretch_seen[p] = -1;
        copy_low[p] = 0;
        copy_high[p] = 0;
      end
    endfunction

    // accept of one cycle with port a holding priority, giving the port that holds it next
    function int decide(int a, output bit [1:0] accept);
      int b = 1 - a;
      bit fit_a = 1;
      bit fit_b = 1;
      int demand_a;
      int demand_b;
      int room;
      for (int q = 0; q < QUEUES; q++) begin
        room = free2[q] ? 2 : free1[q] ? 1 : 0;
        demand_a = r4_valid[a] ? r4_demand[a][q] : 0;
        demand_b = r4_valid[b] ? r4_demand[b][q] : 0;
        if (demand_a > room)
          fit_a = 0;
        if (demand_b > 0 && demand_a + demand_b > room)
          fit_b = 0;
      end
      accept = 0;
      accept[a] = r4_valid[a] && fit_a;
      accept[b] = r4_valid[b] && fit_b;
      return accept[a] && r4_valid[b] && !accept[b] ? b : a;
    endfunction

    // a wave that the bench does not follow cycle by cycle may have bundles in R4 from now on
    function void unknown();
      if (!exact)
        return;
      exact = 0;
      for (int p = 0; p < 2; p++) begin
        stretch_seen[p] = seen[p];
        r4_valid[p] = 0;
        arrival[p] = -1;
      end
    endfunction

    // pipes and queues empty, and every bundle of the stretch seen
    function string settle();
      string why = "";
      for (int p = 0; p < 2; p++) begin
        if (exact && (r4_valid[p] || arrival[p] >= 0))
          why = $sformatf("port %0d: the model still holds a bundle in R4 after the drain", p);
        if (stretch_seen[p] >= 0)
          high[p] -= seen[p] - stretch_seen[p];
        stretch_seen[p] = -1;
        r4_valid[p] = 0;
        arrival[p] = -1;
        lag[p] = 1;
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (exact && occupancy[q] != 0)
          why = $sformatf("%s: the model holds %0d slots after the drain", queue_name(q), occupancy[q]);
        occupancy[q] = 0;
        thresh[q] = csr.thresh[q];
        free1[q] = 1;
        free2[q] = 1;
      end
      exact = 1;
      return why;
    endfunction

    // a bundle of a port enters R4 in the given cycle
    function void arrive(int port, longint cycle, ifu_bundle b);
      arrival[port] = cycle;
      for (int q = 0; q < QUEUES; q++)
        arrival_demand[port][q] = 0;
      if (b.fault())
        arrival_demand[port][SALU] = 1;
      else
        for (int i = 0; i < b.slots; i++)
          arrival_demand[port][b.queue[i]]++;
    endfunction

    // the first slot of a bundle outside the probes reached a queue head
    function void bundle_seen(int port);
      seen[port]++;
    endfunction

    // the edge that ends cycle c
    function string advance(longint c, bit reset, bit [QUEUES-1:0] pop);
      string why = "";
      bit [1:0] refused = 0;
      bit [1:0] accept [2];
      int following [2];
      bit changed;
      if (reset) begin
        clear();
        record(c, 1, 0);
        return "";
      end

      // A threshold change that moves a flag of a busy queue has no cycle the bench can
      // name, so it ends the exact count.
      for (int q = 0; q < QUEUES; q++)
        if (csr.thresh[q] != thresh[q]) begin
          changed = (occupancy[q] <= thresh[q] - 1) != (occupancy[q] <= csr.thresh[q] - 1) ||
                    (occupancy[q] <= thresh[q] - 2) != (occupancy[q] <= csr.thresh[q] - 2);
          if (exact && changed)
            unknown();
          thresh[q] = csr.thresh[q];
        end

      // known bundles enter R4
      for (int p = 0; p < 2; p++)
        if (arrival[p] >= 0 && arrival[p] <= c) begin
          if (arrival[p] < c)
            why = $sformatf("port %0d: the model missed the arrival of a bundle in cycle %0d", p, arrival[p]);
          else if (exact && r4_valid[p]) begin
            why = $sformatf("port %0d: a probe bundle reaches R4 in cycle %0d while another is held", p, c);
            unknown();
          end else if (exact) begin
            r4_valid[p] = 1;
            for (int q = 0; q < QUEUES; q++)
              r4_demand[p][q] = arrival_demand[p][q];
          end
          arrival[p] = -1;
        end

      // accept, under both priorities when the priority port is not known
      if (exact) begin
        following[0] = decide(priority_port < 0 ? 0 : priority_port, accept[0]);
        following[1] = decide(priority_port < 0 ? 1 : priority_port, accept[1]);
        if (accept[0] != accept[1])
          unknown();
        else begin
          priority_port = following[0] == following[1] ? following[0] : -1;
          for (int p = 0; p < 2; p++) begin
            refused[p] = r4_valid[p] && !accept[0][p];
            if (accept[0][p]) begin
              for (int q = 0; q < QUEUES; q++)
                occupancy[q] += r4_demand[p][q];
              r4_valid[p] = 0;
              accepted_at[p] = c;
            end
          end
        end
      end

      // a refusal of the cycle before is added now
      for (int p = 0; p < 2; p++) begin
        if (lag[p] < 0)
          high[p]++;
        else if (lag[p] == 0) begin
          low[p]++;
          high[p]++;
        end
        lag[p] = exact ? !refused[p] : -1;
      end

      // pops and the registered free flags
      if (exact)
        for (int q = 0; q < QUEUES; q++) begin
          occupancy[q] -= pop[q];
          if (occupancy[q] < 0) begin
            why = $sformatf("%s popped a slot in cycle %0d that no accepted bundle put there", queue_name(q), c);
            occupancy[q] = 0;
          end
          free1[q] = occupancy[q] <= thresh[q] - 1;
          free2[q] = occupancy[q] <= thresh[q] - 2;
        end
      record(c, 0, refused);
      return why;
    endfunction

    function void record(longint c, bit reset, bit [1:0] refused);
      int e = int'(c % HISTORY);
      slot_cycle[e] = c;
      was_reset[e] = reset;
      for (int p = 0; p < 2; p++) begin
        refused_at[p][e] = refused[p];
        low_at[p][e] = low[p];
        high_at[p][e] = high[p];
        seen_at[p][e] = seen[p];
        stretch_at[p][e] = stretch_seen[p];
      end
      last_edge = c;
    endfunction

    function bit refused_in(int port, longint c);
      int e = int'(c % HISTORY);
      return c >= 0 && slot_cycle[e] == c && refused_at[port][e];
    endfunction

    // Range of the count after edge c. Bundles seen at a queue head by edge c+1 were accepted
    // in cycles up to c-1, and each took a cycle that was not a refusal.
    function void range_after(int port, longint c, output longint lowest, output longint highest);
      int e = int'(c % HISTORY);
      int n = int'((c + 1) % HISTORY);
      lowest = low_at[port][e];
      highest = high_at[port][e];
      if (stretch_at[port][e] >= 0)
        highest -= seen_at[port][n] - stretch_at[port][e];
    endfunction

    // SNAP_REFUSED of a snapshot at edge s holds the count after edge s-1. A value inside a
    // range taken after a drain becomes the model's count from there on.
    function string check_snapshot(longint s, bit [31:0] value [2], output string text);
      string why = "";
      longint lowest;
      longint highest;
      longint offset;
      bit [31:0] distance;
      text = "";
      if (s < 1 || slot_cycle[int'((s - 1) % HISTORY)] != s - 1 || slot_cycle[int'(s % HISTORY)] != s)
        return $sformatf("snapshot at edge %0d lies outside the refusal model's history", s);
      for (int p = 0; p < 2; p++) begin
        range_after(p, s - 1, lowest, highest);
        distance = value[p] - 32'(lowest);
        offset = distance;
        text = {text, lowest == highest ? $sformatf(" port %0d %08h", p, 32'(lowest)) :
                $sformatf(" port %0d %08h in %08h to %08h", p, value[p], 32'(lowest), 32'(highest))};
        if (offset > highest - lowest) begin
          if (lowest == highest)
            why = {why, $sformatf(" SNAP_REFUSED%0d reads %08h, expected %08h;", p, value[p], 32'(lowest))};
          else
            why = {why, $sformatf(" SNAP_REFUSED%0d reads %08h, outside %08h to %08h;", p, value[p], 32'(lowest),
                                  32'(highest))};
        end else if (lowest != highest && stretch_at[p][int'((s - 1) % HISTORY)] < 0) begin
          narrow(p, s - 1, lowest + offset);
          lowest += offset;
          highest = lowest;
        end
        copy_low[p] = lowest;
        copy_high[p] = highest;
      end
      return why;
    endfunction

    function bit copy_holds(int port, bit [31:0] value);
      bit [31:0] distance = value - 32'(copy_low[port]);
      return longint'(distance) <= copy_high[port] - copy_low[port];
    endfunction

    function void narrow(int port, longint from, longint value);
      int e = int'(from % HISTORY);
      longint raise = value - low_at[port][e];
      longint lower = high_at[port][e] - value;
      for (longint c = from; c <= last_edge; c++) begin
        e = int'(c % HISTORY);
        if (slot_cycle[e] != c || (c > from && was_reset[e]))
          return;
        low_at[port][e] += raise;
        high_at[port][e] -= lower;
      end
      low[port] += raise;
      high[port] -= lower;
    endfunction

    // a value written into both counters between two edges
    function string deposit(bit [31:0] value);
      if (!exact)
        return "a counter deposit needs an exact count";
      for (int p = 0; p < 2; p++) begin
        low[p] = value;
        high[p] = value;
      end
      return "";
    endfunction
  endclass

  // issue arbiter of one port: credits, the last selection and the registered reload and charge
  class ifu_arbiter_model;
    bit [3:0] weight [16];
    bit [3:0] credit [16];
    int last;
    int charged;
    bit reload_due;

    function new(bit [63:0] weights);
      for (int w = 0; w < 16; w++) begin
        weight[w] = weights[4 * w +: 4] == 0 ? 4'd1 : weights[4 * w +: 4];
        credit[w] = 0;
      end
      last = 15;
      charged = -1;
      reload_due = 0;
    endfunction

    function ifu_arbiter_model copy();
      ifu_arbiter_model other = new(0);
      other.weight = weight;
      other.credit = credit;
      other.last = last;
      other.charged = charged;
      other.reload_due = reload_due;
      return other;
    endfunction

    function bit [15:0] credited(bit [15:0] candidates);
      bit [15:0] set;
      for (int w = 0; w < 16; w++)
        set[w] = candidates[w] && credit[w] != 0;
      return set;
    endfunction

    // first wave of the set after the last selection, wrapping
    function int next_in_order(bit [15:0] set);
      for (int i = 1; i <= 16; i++)
        if (set[(last + i) % 16])
          return (last + i) % 16;
      return -1;
    endfunction

    function int choose(bit [15:0] candidates);
      bit [15:0] set = credited(candidates);
      return next_in_order(set != 0 ? set : candidates);
    endfunction

    // the edge that ends a cycle, with that cycle's selection (-1 for none) and reload request
    function void advance(int pick, bit reload);
      if (reload_due)
        credit = weight;
      if (charged >= 0 && credit[charged] != 0)
        credit[charged]--;
      charged = pick;
      reload_due = reload;
      if (pick >= 0)
        last = pick;
    endfunction

    function string key();
      string text = $sformatf("%0d %0d %0d", last, charged, reload_due);
      for (int w = 0; w < 16; w++)
        text = {text, $sformatf(" %0d", credit[w])};
      return text;
    endfunction
  endclass

endpackage
