-- line request, fill and redirect protocol of one port's fetch control
-- scaled: 4 line slots a wave, 2 words a line, 6 lines, prefetch 2 ahead

const
  SLOTS: 4;
  LINES: 6;
  WORDS: 2;
  AHEAD: 2;
  EPOCHS: 4;
  CACHE_ENTRIES: 2;
  INTAKE_ENTRIES: 1;
  INFLIGHT_MAX: 1;
  LAUNCH_BUDGET: 2;
  RESET_BUDGET: 1;
  CHANGE_BUDGET: 1;
  ERROR_BUDGET: 1;

  -- rule choices, false selects the weaker reading of each rule
  CLEAR_SLOTS: true;
  KEEP_NEEDS_SLOT: true;
  DRAINED_CHANGE: true;

type
  wave_t: scalarset(1);
  slot_t: 0..SLOTS-1;
  line_t: 0..LINES-1;
  pc_t: 0..LINES*WORDS;
  epoch_t: 0..EPOCHS-1;
  image_t: 0..1;
  length_t: 1..WORDS;
  target_t: 0..1;
  kind_t: enum {launch, taken, not_taken, stop};
  state_t: enum {idle, running, parked};

  request_t: record
    valid: boolean;
    addr: line_t;
    epoch: epoch_t;
    wave: wave_t;
    slot: slot_t;
    image: image_t;
    live: boolean;
  end;

  redirect_t: record
    valid: boolean;
    wave: wave_t;
    kind: kind_t;
    pc: pc_t;
  end;

  line_state_t: record
    present: boolean;
    pending: boolean;
    fill_error: boolean;
    line: line_t;
    image: image_t;
  end;

  wave_state_t: record
    state: state_t;
    pc: pc_t;
    valid: boolean;
    top: line_t;
    slot: array [slot_t] of line_state_t;
    epoch: epoch_t;
    redirect: redirect_t;
    inflight: 0..INFLIGHT_MAX;
    expect: pc_t;
    owed: boolean;
  end;

var
  wave: array [wave_t] of wave_state_t;
  request: request_t;
  cache: array [0..CACHE_ENTRIES-1] of request_t;
  intake: array [0..INTAKE_ENTRIES-1] of redirect_t;
  image: image_t;
  launches: 0..LAUNCH_BUDGET;
  resets: 0..RESET_BUDGET;
  changes: 0..CHANGE_BUDGET;
  errors: 0..ERROR_BUDGET;

-- program
-- pc 1 and 7 and 9 straddle two lines, pc 4, 9 and 11 hold branches

function bundle_length(pc: pc_t): length_t;
begin
  if pc = 1 | pc = 4 | pc = 7 | pc = 9 then
    return 2;
  end;
  return 1;
end;

function is_branch(pc: pc_t): boolean;
begin
  return pc = 4 | pc = 9 | pc = 11;
end;

function target_pc(t: target_t): pc_t;
begin
  if t = 0 then
    return 0;
  end;
  return 4;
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

function keeps_window(w: wave_t; l: line_t): boolean;
begin
  if KEEP_NEEDS_SLOT then
    return in_range(w, l) & (wave[w].slot[l % SLOTS].present | wave[w].slot[l % SLOTS].pending);
  end;
  return in_range(w, l);
end;

function redirect_queued(w: wave_t): boolean;
begin
  return wave[w].redirect.valid
       | exists i: 0..INTAKE_ENTRIES-1 do intake[i].valid & intake[i].wave = w end;
end;

function live_for(w: wave_t; s: slot_t): boolean;
begin
  return (request.valid & request.live & request.wave = w & request.slot = s)
       | exists i: 0..CACHE_ENTRIES-1 do
           cache[i].valid & cache[i].live & cache[i].wave = w & cache[i].slot = s
         end;
end;

procedure forget(w: wave_t; s: slot_t);
begin
  if request.valid & request.wave = w & request.slot = s then
    request.live := false;
  end;
  for i: 0..CACHE_ENTRIES-1 do
    if cache[i].valid & cache[i].wave = w & cache[i].slot = s then
      cache[i].live := false;
    end;
  end;
end;

procedure empty_slot(var s: line_state_t);
begin
  s.present := false;
  s.pending := false;
  s.fill_error := false;
  undefine s.line;
  undefine s.image;
end;

procedure clear_window(w: wave_t);
begin
  wave[w].valid := false;
  undefine wave[w].top;
  wave[w].epoch := (wave[w].epoch + 1) % EPOCHS;
  for s: slot_t do
    forget(w, s);
    if CLEAR_SLOTS then
      empty_slot(wave[w].slot[s]);
    end;
  end;
end;

procedure empty_redirect(var r: redirect_t);
begin
  undefine r;
  r.valid := false;
end;

procedure empty_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

-- a running wave with its line missing must have a way to get it

function line_coming(w: wave_t; l: line_t): boolean;
begin
  if is_present(w, l) then
    return true;
  end;
  if in_range(w, l) & wave[w].slot[l % SLOTS].pending & live_for(w, l % SLOTS) then
    return true;
  end;
  return wave[w].valid & l = wave[w].top + 1 & wave[w].top < line_of(wave[w].pc) + AHEAD;
end;

startstate "reset"
  for w: wave_t do
    wave[w].state := idle;
    undefine wave[w].pc;
    wave[w].valid := false;
    undefine wave[w].top;
    for s: slot_t do
      empty_slot(wave[w].slot[s]);
    end;
    wave[w].epoch := 0;
    empty_redirect(wave[w].redirect);
    undefine wave[w].redirect.wave;
    wave[w].inflight := 0;
    undefine wave[w].expect;
    wave[w].owed := false;
  end;
  empty_request(request);
  for i: 0..CACHE_ENTRIES-1 do
    empty_request(cache[i]);
  end;
  for i: 0..INTAKE_ENTRIES-1 do
    empty_redirect(intake[i]);
  end;
  image := 0;
  launches := 0;
  resets := 0;
  changes := 0;
  errors := 0;
endstartstate;

-- scalar unit sends redirects
-- a branch outcome is sent only for the branch or fault that parked the current path

ruleset w: wave_t; k: kind_t; t: target_t do
  rule "redirect sent"
    !intake[INTAKE_ENTRIES-1].valid
    & (k = launch -> launches < LAUNCH_BUDGET)
    & (k = taken -> wave[w].owed)
    & (k = not_taken -> wave[w].owed & wave[w].pc < LINES * WORDS)
    & (k != launch & k != taken -> t = 0)
  ==>
  var n: 0..INTAKE_ENTRIES-1;
  begin
    n := 0;
    while intake[n].valid do
      n := n + 1;
    end;
    intake[n].valid := true;
    intake[n].wave := w;
    intake[n].kind := k;
    if k = launch | k = taken then
      intake[n].pc := target_pc(t);
    else
      undefine intake[n].pc;
    end;
    if k = launch then
      launches := launches + 1;
    end;
    wave[w].owed := false;
  endrule;
endruleset;

-- intake head moves into the wave's pending-redirect register

rule "redirect taken in"
  intake[0].valid & !wave[intake[0].wave].redirect.valid
==>
begin
  wave[intake[0].wave].redirect := intake[0];
  for i: 0..INTAKE_ENTRIES-1 do
    if i + 1 < INTAKE_ENTRIES then
      intake[i] := intake[i+1];
    end;
  end;
  empty_redirect(intake[INTAKE_ENTRIES-1]);
endrule;

-- apply once the wave has no bundle in S1..S4

ruleset w: wave_t do
  rule "redirect applied"
    wave[w].redirect.valid & wave[w].inflight = 0
  ==>
  var r: redirect_t;
  begin
    r := wave[w].redirect;
    switch r.kind
    case launch:
      clear_window(w);
      wave[w].pc := r.pc;
      wave[w].expect := r.pc;
      wave[w].state := running;
    case taken:
      if !keeps_window(w, line_of(r.pc)) then
        clear_window(w);
      end;
      wave[w].pc := r.pc;
      wave[w].expect := r.pc;
      if wave[w].state != idle then
        wave[w].state := running;
      end;
    case not_taken:
      if wave[w].state = parked then
        wave[w].state := running;
      end;
    case stop:
      wave[w].state := idle;
    end;
    empty_redirect(wave[w].redirect);
    undefine wave[w].redirect.wave;
  endrule;
endruleset;

-- line requests into the ic_req register

ruleset w: wave_t do
  rule "line requested"
    wave[w].state = running & !wave[w].redirect.valid & !request.valid
    & (!wave[w].valid
       | (wave[w].top < line_of(wave[w].pc) + AHEAD & wave[w].top + 1 < LINES))
  ==>
  var l: line_t;
  begin
    if wave[w].valid then
      l := wave[w].top + 1;
    else
      l := line_of(wave[w].pc);
      wave[w].valid := true;
    end;
    wave[w].top := l;
    forget(w, l % SLOTS);
    empty_slot(wave[w].slot[l % SLOTS]);
    wave[w].slot[l % SLOTS].pending := true;
    request.valid := true;
    request.addr := l;
    request.epoch := wave[w].epoch;
    request.wave := w;
    request.slot := l % SLOTS;
    undefine request.image;
    request.live := true;
  endrule;
endruleset;

-- cache takes the request and reads the image as it stands

ruleset i: 0..CACHE_ENTRIES-1 do
  rule "request accepted"
    request.valid & !cache[i].valid & (i = 0 | cache[i-1].valid)
  ==>
  begin
    cache[i] := request;
    cache[i].image := image;
    empty_request(request);
  endrule;
endruleset;

-- fills come back in any order, possibly after a reset

ruleset i: 0..CACHE_ENTRIES-1; e: boolean do
  rule "fill returned"
    cache[i].valid & (e -> errors < ERROR_BUDGET)
  ==>
  var f: request_t;
      ok: boolean;
  begin
    f := cache[i];
    for j: 0..CACHE_ENTRIES-2 do
      if j >= i then
        cache[j] := cache[j+1];
      end;
    end;
    empty_request(cache[CACHE_ENTRIES-1]);
    if e then
      errors := errors + 1;
    end;

    alias v: wave[f.wave] do
      ok := v.valid
          & v.slot[f.slot].pending
          & f.slot = f.addr % SLOTS
          & f.addr <= v.top & f.addr + SLOTS > v.top
          & f.epoch = v.epoch;
      if ok then
        assert f.live | f.image = image "stale fill written";
        forget(f.wave, f.slot);
        v.slot[f.slot].present := true;
        v.slot[f.slot].pending := false;
        v.slot[f.slot].fill_error := e;
        v.slot[f.slot].line := f.addr;
        v.slot[f.slot].image := f.image;
      else
        assert !f.live "expected fill dropped";
      end;
    end;
  endrule;
endruleset;

-- S0..S2 in one step: select, read, check and write back

ruleset w: wave_t do
  rule "bundle issued"
    wave[w].state = running & !wave[w].redirect.valid & wave[w].inflight < INFLIGHT_MAX
    & is_present(w, line_of(wave[w].pc))
    & (straddles(wave[w].pc) -> is_present(w, line_of(wave[w].pc) + 1))
  ==>
  var l: line_t;
      bad: boolean;
  begin
    alias v: wave[w] do
      l := line_of(v.pc);
      assert v.pc = v.expect "bundle out of program order";
      bad := v.slot[l % SLOTS].fill_error;
      if straddles(v.pc) then
        bad := bad | v.slot[(l + 1) % SLOTS].fill_error;
      end;
      v.inflight := v.inflight + 1;
      if bad then
        v.state := parked;
        v.owed := !redirect_queued(w);
      else
        assert v.slot[l % SLOTS].line = l & v.slot[l % SLOTS].image = image "stale line issued";
        if straddles(v.pc) then
          assert v.slot[(l + 1) % SLOTS].line = l + 1 & v.slot[(l + 1) % SLOTS].image = image "stale next line issued";
        end;
        if is_branch(v.pc) then
          v.state := parked;
          v.owed := !redirect_queued(w);
        end;
        v.pc := v.pc + bundle_length(v.pc);
        v.expect := v.pc;
      end;
    end;
  endrule;

  rule "bundle delivered"
    wave[w].inflight > 0
  ==>
  begin
    wave[w].inflight := wave[w].inflight - 1;
  endrule;
endruleset;

-- environment

rule "core reset"
  resets < RESET_BUDGET
==>
begin
  resets := resets + 1;
  for w: wave_t do
    wave[w].state := idle;
    undefine wave[w].pc;
    wave[w].valid := false;
    undefine wave[w].top;
    for s: slot_t do
      empty_slot(wave[w].slot[s]);
    end;
    wave[w].epoch := 0;
    empty_redirect(wave[w].redirect);
    undefine wave[w].redirect.wave;
    wave[w].inflight := 0;
    undefine wave[w].expect;
    wave[w].owed := false;
  end;
  empty_request(request);
  for i: 0..INTAKE_ENTRIES-1 do
    empty_redirect(intake[i]);
  end;
  for i: 0..CACHE_ENTRIES-1 do
    if cache[i].valid then
      cache[i].live := false;
    end;
  end;
endrule;

rule "program image changed"
  changes < CHANGE_BUDGET
  & (forall w: wave_t do wave[w].state = idle & !wave[w].redirect.valid end)
  & (DRAINED_CHANGE -> !request.valid & !cache[0].valid)
==>
begin
  changes := changes + 1;
  image := 1 - image;
endrule;

-- properties

invariant "one outstanding request per slot"
  forall w: wave_t do forall s: slot_t do
    (request.valid & request.live & request.wave = w & request.slot = s)
    -> !exists i: 0..CACHE_ENTRIES-1 do
          cache[i].valid & cache[i].live & cache[i].wave = w & cache[i].slot = s
        end
  end end
  & forall i: 0..CACHE_ENTRIES-1 do forall j: 0..CACHE_ENTRIES-1 do
      (i != j & cache[i].valid & cache[j].valid & cache[i].live & cache[j].live)
      -> !(cache[i].wave = cache[j].wave & cache[i].slot = cache[j].slot)
  end end;

invariant "live request waits in its slot"
  forall i: 0..CACHE_ENTRIES-1 do
    (cache[i].valid & cache[i].live)
    -> (in_range(cache[i].wave, cache[i].addr)
        & wave[cache[i].wave].slot[cache[i].slot].pending
        & cache[i].epoch = wave[cache[i].wave].epoch)
  end
  & ((request.valid & request.live)
     -> (in_range(request.wave, request.addr)
         & wave[request.wave].slot[request.slot].pending
         & request.epoch = wave[request.wave].epoch));

invariant "present slot holds its line"
  forall w: wave_t do forall s: slot_t do
    (wave[w].valid & wave[w].slot[s].present)
    -> (in_range(w, wave[w].slot[s].line) & wave[w].slot[s].line % SLOTS = s)
  end end;

invariant "pc inside a valid window or just past it"
  forall w: wave_t do
    (wave[w].state = running & wave[w].valid)
    -> (in_range(w, line_of(wave[w].pc)) | line_of(wave[w].pc) = wave[w].top + 1)
  end;

invariant "running wave can get its lines"
  forall w: wave_t do
    (wave[w].state = running & !wave[w].redirect.valid)
    -> (!wave[w].valid
        | (line_coming(w, line_of(wave[w].pc))
           & (straddles(wave[w].pc) -> line_coming(w, line_of(wave[w].pc) + 1))))
  end;

liveness "fills and redirects drain"
  !request.valid & !cache[0].valid & !intake[0].valid
  & forall w: wave_t do !wave[w].redirect.valid & wave[w].inflight = 0 end;
