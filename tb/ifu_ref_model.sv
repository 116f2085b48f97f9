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
             (address >= REG_SNAP_SLOTS && address <= REG_SNAP_CYCLES);
    endfunction

    function bit readable(bit [11:0] address);
      return mapped(address) && address != REG_SNAPSHOT;
    endfunction

    function bit [31:0] info();
      return {8'd0, 8'd6, 8'd32, 8'(depth)};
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

endpackage
