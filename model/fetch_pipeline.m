-- fetch control pipeline of one port, one rule per core_clk cycle
-- scaled: two waves, 2 line slots a wave, 2 words a line, 4 lines, prefetch 1 ahead

const
  SLOTS: 2;
  LINES: 4;
  WORDS: 2;
  AHEAD: 1;
  EPOCHS: 2;
  CACHE_ENTRIES: 1;
  LAUNCH_BUDGET: 1;

  -- the fill write in f+2 is cancelled when its slot stopped waiting for it in f+1 or f+2
  RECHECK_WRITE: true;

type
  wave_t: scalarset(2);
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  pc_t: 0..LINES*WORDS;
  epoch_t: 0..EPOCHS-1;
  length_t: 1..WORDS;
  kind_t: enum {launch, taken, not_taken, stop};
  state_t: enum {idle, running, parked};
  choice_t: enum {nothing, launch_0, taken_0, taken_5, go_on, halt};

  request_t: record
    valid: boolean;
    addr: line_t;
    epoch: epoch_t;
    wave: wave_t;
  end;

  bundle_t: record
    valid: boolean;
    wave: wave_t;
    pc: pc_t;
    present_line: boolean;
    present_next: boolean;
    data_line: line_t;
    data_next: line_t;
  end;

  redirect_t: record
    valid: boolean;
    kind: kind_t;
    pc: pc_t;
  end;

  line_state_t: record
    present: boolean;
    pending: boolean;
    held: line_t;
  end;

  wave_state_t: record
    state: state_t;
    pc: pc_t;
    valid: boolean;
    top: line_t;
    slot: array [slot_t] of line_state_t;
    epoch: epoch_t;
    wait_next: boolean;
    redirect: redirect_t;
    expect: pc_t;
    owed: boolean;
  end;

var
  wave: array [wave_t] of wave_state_t;
  request: request_t;
  cache: array [0..CACHE_ENTRIES-1] of request_t;
  fill_in: request_t;
  fill_write: request_t;
  r1: bundle_t;
  r2: bundle_t;
  r3: bundle_t;
  r4: bundle_t;
  launches: 0..LAUNCH_BUDGET;

-- program
-- pc 1 and 5 straddle two lines, pc 4 and 7 hold branches

function bundle_length(pc: pc_t): length_t;
begin
  if pc = 1 | pc = 5 then
    return 2;
  end;
  return 1;
end;

function is_branch(pc: pc_t): boolean;
begin
  return pc = 4 | pc = 7;
end;

function line_of(pc: pc_t): line_t;
begin
  return pc / WORDS;
end;

function straddles(pc: pc_t): boolean;
begin
  return pc % WORDS + bundle_length(pc) > WORDS;
end;

-- window

function in_range(w: wave_t; l: line_t): boolean;
begin
  return wave[w].valid & l <= wave[w].top & l + SLOTS > wave[w].top;
end;

function is_present(w: wave_t; l: line_t): boolean;
begin
  return in_range(w, l) & wave[w].slot[l % SLOTS].present;
end;

function next_present(w: wave_t): boolean;
var l: line_t;
begin
  l := line_of(wave[w].pc);
  return wave[w].valid & l != wave[w].top & is_present(w, l + 1);
end;

function in_flight(w: wave_t): boolean;
begin
  return (r1.valid & r1.wave = w) | (r2.valid & r2.wave = w)
       | (r3.valid & r3.wave = w) | (r4.valid & r4.wave = w);
end;

-- selectable, apart from the wave's own bundle in R1 during a hold

function ready(w: wave_t): boolean;
begin
  return wave[w].state = running & !wave[w].redirect.valid
       & !(r2.valid & r2.wave = w)
       & is_present(w, line_of(wave[w].pc))
       & (wave[w].wait_next -> next_present(w));
end;

function selectable(w: wave_t): boolean;
begin
  return ready(w) & !(r1.valid & r1.wave = w);
end;

function wants_line(w: wave_t): boolean;
begin
  return wave[w].state = running & !wave[w].redirect.valid
       & (!wave[w].valid
          | (wave[w].top < line_of(wave[w].pc) + AHEAD & wave[w].top + 1 < LINES));
end;

function requested(w: wave_t; l: line_t): boolean;
begin
  return (request.valid & request.wave = w & request.addr = l & request.epoch = wave[w].epoch)
       | (fill_in.valid & fill_in.wave = w & fill_in.addr = l & fill_in.epoch = wave[w].epoch)
       | (fill_write.valid & fill_write.wave = w & fill_write.addr = l)
       | exists i: 0..CACHE_ENTRIES-1 do
           cache[i].valid & cache[i].wave = w & cache[i].addr = l & cache[i].epoch = wave[w].epoch
         end;
end;

function line_coming(w: wave_t; l: line_t): boolean;
begin
  if is_present(w, l) then
    return true;
  end;
  if in_range(w, l) & wave[w].slot[l % SLOTS].pending & requested(w, l) then
    return true;
  end;
  return wave[w].valid & l = wave[w].top + 1 & wave[w].top < line_of(wave[w].pc) + AHEAD;
end;

procedure empty_bundle(var b: bundle_t);
begin
  undefine b;
  b.valid := false;
end;

procedure empty_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure empty_redirect(var r: redirect_t);
begin
  undefine r;
  r.valid := false;
end;

procedure empty_slot(var s: line_state_t);
begin
  s.present := false;
  s.pending := false;
  undefine s.held;
end;

startstate "both waves launched at 0"
  for w: wave_t do
    wave[w].state := running;
    wave[w].pc := 0;
    wave[w].valid := false;
    undefine wave[w].top;
    for s: slot_t do
      empty_slot(wave[w].slot[s]);
    end;
    wave[w].epoch := 0;
    wave[w].wait_next := false;
    empty_redirect(wave[w].redirect);
    wave[w].expect := 0;
    wave[w].owed := false;
  end;
  empty_request(request);
  for i: 0..CACHE_ENTRIES-1 do
    empty_request(cache[i]);
  end;
  empty_request(fill_in);
  empty_request(fill_write);
  empty_bundle(r1);
  empty_bundle(r2);
  empty_bundle(r3);
  empty_bundle(r4);
  launches := 0;
endstartstate;

-- the same tests on a copy of the registered state

function registered_in_range(v: wave_state_t; l: line_t): boolean;
begin
  return v.valid & l <= v.top & l + SLOTS > v.top;
end;

function registered_wants_line(v: wave_state_t): boolean;
begin
  return v.state = running & !v.redirect.valid
       & (!v.valid | (v.top < line_of(v.pc) + AHEAD & v.top + 1 < LINES));
end;

function registered_in_flight(w: wave_t; b1: bundle_t; b2: bundle_t; b3: bundle_t; b4: bundle_t): boolean;
begin
  return (b1.valid & b1.wave = w) | (b2.valid & b2.wave = w)
       | (b3.valid & b3.wave = w) | (b4.valid & b4.wave = w);
end;

-- one cycle
-- inputs: the S0 pick, the request pick, the accept of R4 and the literal wait of R3

ruleset pick: wave_t; ask: wave_t; accept: boolean; lit_wait: boolean do
  rule "cycle"
    (accept -> r4.valid)
    & (lit_wait -> r3.valid)
    & ((exists x: wave_t do selectable(x) end) -> selectable(pick))
    & ((exists x: wave_t do wants_line(x) end) -> wants_line(ask))
  ==>
  var stall, adv, fill_we, cancel: boolean;
      sel: bundle_t;
      old: array [wave_t] of wave_state_t;
      old_r1, old_r2, old_r3, old_r4: bundle_t;
      old_fill_in, old_fill_write, old_request: request_t;
      l: line_t;
      w: wave_t;
  begin
    old := wave;
    old_r1 := r1;
    old_r2 := r2;
    old_r3 := r3;
    old_r4 := r4;
    old_fill_in := fill_in;
    old_fill_write := fill_write;
    old_request := request;

    -- holds
    stall := old_r4.valid & !accept;
    adv := !stall & !lit_wait;
    fill_we := old_fill_write.valid;

    -- S0 select
    empty_bundle(sel);
    if !fill_we then
      if !adv & old_r1.valid & ready(old_r1.wave) then
        sel.valid := true;
        w := old_r1.wave;
      elsif selectable(pick) then
        sel.valid := true;
        w := pick;
      end;
    end;
    if sel.valid then
      l := line_of(old[w].pc);
      sel.wave := w;
      sel.pc := old[w].pc;
      sel.present_line := is_present(w, l);
      sel.present_next := next_present(w);
      if old[w].slot[l % SLOTS].present then
        sel.data_line := old[w].slot[l % SLOTS].held;
      end;
      if l + 1 < LINES & old[w].slot[(l + 1) % SLOTS].present then
        sel.data_next := old[w].slot[(l + 1) % SLOTS].held;
      end;
    end;
    r1 := sel;

    -- S1 read into R2
    if adv then
      r2 := old_r1;
    end;

    -- S2 check and write-back from the copies
    if old_r2.valid then
      alias v: wave[old_r2.wave] do
        if !old_r2.present_line | (straddles(old_r2.pc) & !old_r2.present_next) then
          v.pc := old_r2.pc;
          if old_r2.present_line then
            v.wait_next := true;
          end;
          if adv then
            empty_bundle(r3);
          end;
        else
          assert old_r2.data_line = line_of(old_r2.pc) "stale line issued";
          assert straddles(old_r2.pc) -> old_r2.data_next = line_of(old_r2.pc) + 1 "stale next line issued";
          v.pc := old_r2.pc + bundle_length(old_r2.pc);
          v.wait_next := false;
          if is_branch(old_r2.pc) then
            v.state := parked;
          end;
          if adv then
            r3 := old_r2;
            undefine r3.present_line;
            undefine r3.present_next;
            undefine r3.data_line;
            undefine r3.data_next;
          end;
        end;
      end;
    elsif adv then
      empty_bundle(r3);
    end;

    -- S3 into R4, a bubble while the literals wait
    if !stall then
      if lit_wait then
        empty_bundle(r4);
      else
        r4 := old_r3;
      end;
    end;

    -- S4 accept: bundles reach the queue in program order
    if accept then
      alias v: wave[old_r4.wave] do
        assert old_r4.pc = v.expect "bundle lost or duplicated";
        v.expect := old_r4.pc + bundle_length(old_r4.pc);
        if is_branch(old_r4.pc) then
          v.owed := !old[old_r4.wave].redirect.valid;
        end;
      end;
    end;

    -- pending redirects, applied when no bundle of the wave is in R1..R4
    for x: wave_t do
      if old[x].redirect.valid & !registered_in_flight(x, old_r1, old_r2, old_r3, old_r4) then
        alias v: wave[x] do
          switch old[x].redirect.kind
          case launch:
            v.valid := false;
            undefine v.top;
            v.epoch := (v.epoch + 1) % EPOCHS;
            for s: slot_t do
              empty_slot(v.slot[s]);
            end;
            v.pc := old[x].redirect.pc;
            v.expect := old[x].redirect.pc;
            v.wait_next := false;
            v.state := running;
          case taken:
            l := line_of(old[x].redirect.pc);
            if !(registered_in_range(old[x], l) & (old[x].slot[l % SLOTS].present | old[x].slot[l % SLOTS].pending)) then
              v.valid := false;
              undefine v.top;
              v.epoch := (v.epoch + 1) % EPOCHS;
              for s: slot_t do
                empty_slot(v.slot[s]);
              end;
            end;
            v.pc := old[x].redirect.pc;
            v.expect := old[x].redirect.pc;
            v.wait_next := false;
            if v.state != idle then
              v.state := running;
            end;
          case not_taken:
            if v.state = parked then
              v.state := running;
            end;
          case stop:
            v.state := idle;
          end;
          empty_redirect(v.redirect);
        end;
      end;
    end;

    -- fill check in f+1
    empty_request(fill_write);
    if old_fill_in.valid then
      l := old_fill_in.addr;
      if registered_in_range(old[old_fill_in.wave], l) & old[old_fill_in.wave].slot[l % SLOTS].pending
         & old_fill_in.epoch = old[old_fill_in.wave].epoch then
        fill_write := old_fill_in;
      end;
    end;

    empty_request(fill_in);

    -- cache takes the request register
    if old_request.valid & !cache[CACHE_ENTRIES-1].valid then
      for j: 0..CACHE_ENTRIES-1 do
        if !cache[j].valid & (j = 0 | cache[j-1].valid) then
          cache[j] := old_request;
        end;
      end;
      empty_request(request);
    end;

    -- line request, one wave a cycle
    if !request.valid & registered_wants_line(old[ask]) then
      alias v: wave[ask] do
        if old[ask].valid then
          l := old[ask].top + 1;
        else
          l := line_of(old[ask].pc);
          v.valid := true;
        end;
        v.top := l;
        empty_slot(v.slot[l % SLOTS]);
        v.slot[l % SLOTS].pending := true;
        request.valid := true;
        request.addr := l;
        request.epoch := v.epoch;
        request.wave := ask;
      end;
    end;

    -- fill write in f+2, last so that it sees this edge's clears and requests
    if fill_we then
      w := old_fill_write.wave;
      l := old_fill_write.addr;
      if RECHECK_WRITE then
        cancel := !(in_range(w, l) & wave[w].slot[l % SLOTS].pending
                    & old_fill_write.epoch = wave[w].epoch);
      else
        cancel := false;
      end;
      if !cancel then
        wave[w].slot[l % SLOTS].present := true;
        wave[w].slot[l % SLOTS].pending := false;
        wave[w].slot[l % SLOTS].held := l;
      end;
    end;
  endrule;
endruleset;

-- redirects and fills arrive between edges, so each lands in its input register at the next edge

ruleset rw: wave_t; rc: choice_t do
  rule "redirect"
    rc != nothing & !wave[rw].redirect.valid
    & (rc = launch_0 -> launches < LAUNCH_BUDGET)
    & ((rc = taken_0 | rc = taken_5) -> wave[rw].owed)
    & (rc = go_on -> wave[rw].owed & wave[rw].pc < LINES * WORDS)
  ==>
  begin
    alias r: wave[rw].redirect do
      r.valid := true;
      switch rc
      case launch_0:
        r.kind := launch;
        r.pc := 0;
        launches := launches + 1;
      case taken_0:
        r.kind := taken;
        r.pc := 0;
      case taken_5:
        r.kind := taken;
        r.pc := 5;
      case go_on:
        r.kind := not_taken;
      case halt:
        r.kind := stop;
      end;
    end;
    wave[rw].owed := false;
  endrule;
endruleset;

ruleset fill: 0..CACHE_ENTRIES-1 do
  rule "fill"
    cache[fill].valid & !fill_in.valid
  ==>
  begin
    fill_in := cache[fill];
    for j: 0..CACHE_ENTRIES-1 do
      if j >= fill & j + 1 < CACHE_ENTRIES then
        cache[j] := cache[j+1];
      end;
    end;
    empty_request(cache[CACHE_ENTRIES-1]);
  endrule;
endruleset;

-- properties

invariant "present slot holds its line"
  forall w: wave_t do forall l: line_t do
    is_present(w, l) -> wave[w].slot[l % SLOTS].held = l
  end end;

invariant "running wave can get its lines"
  forall w: wave_t do
    (wave[w].state = running & !wave[w].redirect.valid & wave[w].valid & !in_flight(w))
    -> (line_coming(w, line_of(wave[w].pc))
        & ((straddles(wave[w].pc) | wave[w].wait_next) -> line_coming(w, line_of(wave[w].pc) + 1)))
  end;

liveness "pipeline and redirects drain"
  !r1.valid & !r2.valid & !r3.valid & !r4.valid
  & forall w: wave_t do !wave[w].redirect.valid end;
