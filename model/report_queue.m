-- Report queue of srr: protocol model, checked with rumur.
--
-- One rule is one clock edge of one domain (clk or host_clk), with the
-- inputs of that edge chosen by the ruleset parameters.  The two clocks are
-- asynchronous: their edges interleave in any order and at any ratio.
-- Resets are separate rules (asserted at any point, released once the other
-- half has seen them, which is what the minimum reset lengths guarantee).
--
-- Scaled down: 4 slots, 3-bit pointers (2-bit slot + wrap bit), 2 engines.
-- The RTL is 256 slots and 9-bit pointers; the protocol does not depend on
-- the depth.
--
-- Crossings: each crossing source (a flop) is a record {cur, prev}.  prev is
-- the value before the last change that no destination edge has sampled yet.
-- The first stage of a two-flop synchronizer samples, bit by bit, either the
-- old or the new value (metastability resolves either way), then prev := cur.

const
  NSLOT: 4;                        -- slots
  NPTR: 8;                         -- pointer values (slot + wrap bit)
  NENG: 2;                         -- solver engines

type
  ptr_t: 0..NPTR-1;
  slot_t: 0..NSLOT-1;
  eng_t: 0..NENG-1;
  engsel_t: 0..NENG;               -- NENG = no engine
  mask_t: 0..NPTR-1;
  status_t: enum { FREE, OWNED, WRITTEN, COMMITTED };

  xptr_t: record cur: ptr_t; prev: ptr_t; end;       -- Gray pointer source
  xbit_t: record cur: boolean; prev: boolean; end;   -- single-bit source

  engine_t: record busy: boolean; tag: ptr_t; end;   -- tag undefined if idle
  item_t: record valid: boolean; data: ptr_t; end;   -- data undefined if !valid

var
  -- environment
  resets_on: boolean;              -- false once no further reset may assert
  eng: array [eng_t] of engine_t;

  -- core half (clk, rst_n)
  c_rst: boolean;                  -- rst_n asserted
  alloc_p: ptr_t;
  commit_p: ptr_t;
  done: array [slot_t] of boolean;
  commit_g: xptr_t;                -- registered Gray(commit), crosses to host
  core_up: xbit_t;                 -- 0 in core reset, crosses to host
  rp_s1: ptr_t;                    -- read pointer synchronizer (Gray)
  rp_s2: ptr_t;
  rp_c: ptr_t;                     -- binary of rp_s2, registered
  ha_s1: boolean;                  -- host_active synchronizer
  ha_s2: boolean;
  core_flush: boolean;

  -- host half (host_clk, host_rst_n)
  h_rst: boolean;                  -- host_rst_n asserted
  cu_s1: boolean;                  -- core_up synchronizer
  cu_s2: boolean;
  host_active: xbit_t;             -- crosses to clk
  cm_s1: ptr_t;                    -- commit synchronizer (Gray)
  cm_s2: ptr_t;
  commit_h: ptr_t;                 -- binary of cm_s2, registered
  rp: ptr_t;                       -- read pointer
  rp_g: xptr_t;                    -- registered Gray(rp), crosses to clk
  rd: item_t;                      -- read issued at the last edge, data on the pins
  cap: item_t;                     -- capture flop beside the macro pins
  skid: item_t;
  rpt: item_t;                     -- rpt_valid / rpt_data

  -- ghost
  ram: array [slot_t] of ptr_t;    -- defined only while WRITTEN or COMMITTED
  st: array [slot_t] of status_t;
  gtag: array [slot_t] of ptr_t;   -- tag the slot was allocated with
  expect: ptr_t;                   -- next tag the host output must deliver

function gray(b: ptr_t): ptr_t;
begin
  return b ^ (b >> 1);
end;

function bin(g: ptr_t): ptr_t;
begin
  return g ^ (g >> 1) ^ (g >> 2);
end;

function inc(p: ptr_t): ptr_t;
begin
  return (p + 1) % NPTR;
end;

function slot(p: ptr_t): slot_t;
begin
  return p % NSLOT;
end;

function one_bit(a: ptr_t; b: ptr_t): boolean;
var x: 0..NPTR-1;
begin
  x := a ^ b;
  return x = 0 | x = 1 | x = 2 | x = 4;
end;

function mix(ov: ptr_t; nv: ptr_t; m: mask_t): ptr_t;
begin
  return ((ov + 0) & ((NPTR - 1) - m)) | ((nv + 0) & m);
end;

function in_use(a: ptr_t; r: ptr_t): 0..NPTR-1;
begin
  return (a + NPTR - r) % NPTR;
end;

function alloc_ready(): boolean;
begin
  return !c_rst & !core_flush & ha_s2 & in_use(alloc_p, rp_c) < NSLOT;
end;

function host_run(): boolean;
begin
  return !h_rst & host_active.cur & cu_s2;
end;

function idle_engine(): engsel_t;
begin
  for e: eng_t do
    if !eng[e].busy then
      return e;
    end;
  end;
  return NENG;
end;

function core_flushed(): boolean;
begin
  if c_rst then
    return true;
  end;
  if !core_flush | alloc_p != 0 | commit_p != 0 | commit_g.cur != 0 then
    return false;
  end;
  for s: slot_t do
    if done[s] then
      return false;
    end;
  end;
  for e: eng_t do
    if eng[e].busy then
      return false;
    end;
  end;
  return true;
end;

function host_cleared(): boolean;
begin
  if h_rst then
    return true;
  end;
  return !host_run() & rp = 0 & rp_g.cur = 0 & commit_h = 0 & !rd.valid
         & !cap.valid & !skid.valid & !rpt.valid;
end;

procedure clear_item(var it: item_t);
begin
  it.valid := false;
  undefine it.data;
end;

procedure free_slot(s: slot_t);
begin
  st[s] := FREE;
  undefine gtag[s];
  undefine ram[s];
end;

procedure xptr_set(var x: xptr_t; v: ptr_t);
begin
  x.prev := x.cur;
  x.cur := v;
end;

procedure xbit_set(var x: xbit_t; v: boolean);
begin
  x.prev := x.cur;
  x.cur := v;
end;

-- Slots the core dropped (allocated, not committed) are free again.
procedure drop_core_slots();
begin
  for s: slot_t do
    if st[s] = OWNED | st[s] = WRITTEN then
      free_slot(s);
    end;
  end;
end;

-- Committed slots are free again once both halves have forgotten them.
procedure drop_committed();
begin
  if core_flushed() & host_cleared() then
    for s: slot_t do
      if st[s] = COMMITTED then
        free_slot(s);
      end;
    end;
  end;
end;

procedure reset_core();
begin
  c_rst := true;
  alloc_p := 0;
  commit_p := 0;
  for s: slot_t do
    done[s] := false;
  end;
  if commit_g.cur != 0 then
    xptr_set(commit_g, 0);
  end;
  if core_up.cur then
    xbit_set(core_up, false);
  end;
  rp_s1 := 0;
  rp_s2 := 0;
  rp_c := 0;
  ha_s1 := false;
  ha_s2 := false;
  core_flush := true;
  for e: eng_t do
    eng[e].busy := false;
    undefine eng[e].tag;
  end;
  drop_core_slots();
end;

procedure reset_host();
begin
  h_rst := true;
  cu_s1 := false;
  cu_s2 := false;
  if host_active.cur then
    xbit_set(host_active, false);
  end;
  cm_s1 := 0;
  cm_s2 := 0;
  commit_h := 0;
  rp := 0;
  if rp_g.cur != 0 then
    xptr_set(rp_g, 0);
  end;
  clear_item(rd);
  clear_item(cap);
  clear_item(skid);
  clear_item(rpt);
  expect := 0;
end;

startstate "both resets asserted"
begin
  resets_on := true;
  for e: eng_t do
    eng[e].busy := false;
    undefine eng[e].tag;
  end;
  commit_g.cur := 0;
  commit_g.prev := 0;
  core_up.cur := false;
  core_up.prev := false;
  host_active.cur := false;
  host_active.prev := false;
  rp_g.cur := 0;
  rp_g.prev := 0;
  for s: slot_t do
    st[s] := FREE;
    undefine gtag[s];
    undefine ram[s];
  end;
  reset_core();
  reset_host();
end;

-- ---------------------------------------------------------------- resets

rule "rst_n asserts"
  resets_on & !c_rst
==>
begin
  reset_core();
  drop_committed();
end;

rule "host_rst_n asserts"
  resets_on & !h_rst
==>
begin
  reset_host();
  drop_committed();
end;

rule "both resets assert together"
  resets_on & !c_rst & !h_rst
==>
begin
  reset_core();
  reset_host();
  drop_committed();
end;

-- 16 clk periods: the host has seen the core reset and cleared, and no
-- crossing source is still in transition.
rule "rst_n releases"
  c_rst
  & (h_rst | (!cu_s1 & !cu_s2 & !host_active.cur & host_cleared()))
  & commit_g.prev = commit_g.cur & core_up.prev = core_up.cur
  & rp_g.prev = rp_g.cur & host_active.prev = host_active.cur
==>
begin
  c_rst := false;
end;

-- 16 clk periods: the core has seen host_active fall and is flushed.
rule "host_rst_n releases"
  h_rst
  & (c_rst | (!ha_s1 & !ha_s2 & core_flushed()))
  & commit_g.prev = commit_g.cur & core_up.prev = core_up.cur
  & rp_g.prev = rp_g.cur & host_active.prev = host_active.cur
==>
begin
  h_rst := false;
end;

rule "no further reset"
  resets_on
==>
begin
  resets_on := false;
end;

-- ---------------------------------------------------------------- clk edge

rule "clk edge in reset"
  c_rst & (rp_g.prev != rp_g.cur | host_active.prev != host_active.cur)
==>
begin
  rp_g.prev := rp_g.cur;
  host_active.prev := host_active.cur;
end;

ruleset a: boolean; w: engsel_t; m_rp: mask_t; m_ha: boolean do
rule "clk edge"
  !c_rst
  & (!a | (alloc_ready() & idle_engine() != NENG))
  & (w = NENG | eng[w].busy)
  & ((m_rp + 0) & ((NPTR - 1) - (rp_g.prev ^ rp_g.cur))) = 0
  & (m_ha | host_active.prev != host_active.cur)
==>
var
  flush: boolean;
  cs: slot_t;
  ws: slot_t;
  asl: slot_t;
  e: engsel_t;
  commit_n: ptr_t;
begin
  flush := core_flush;

  -- synchronizers: read pointer and host_active into clk
  rp_c := bin(rp_s2);
  rp_s2 := rp_s1;
  rp_s1 := mix(rp_g.prev, rp_g.cur, m_rp);
  rp_g.prev := rp_g.cur;
  core_flush := !ha_s2;
  ha_s2 := ha_s1;
  if m_ha then
    ha_s1 := host_active.cur;
  else
    ha_s1 := host_active.prev;
  end;
  host_active.prev := host_active.cur;

  if !core_up.cur then
    xbit_set(core_up, true);
  end;

  commit_n := commit_p;

  if !flush then
    -- commit: at most one slot, done flag as it was before this edge
    cs := slot(commit_p);
    if commit_p != alloc_p & done[cs] then
      assert st[cs] = WRITTEN "commit of a slot that was not written";
      st[cs] := COMMITTED;
      done[cs] := false;
      commit_n := inc(commit_p);
    end;
  end;

  -- report write from an engine (solver register -> RAM port A)
  if w != NENG then
    ws := slot(eng[w].tag);
    assert st[ws] = OWNED & gtag[ws] = eng[w].tag "write to a slot the engine does not own";
    assert !(rd.valid & slot(rp) = ws) "write meets a host read of the same slot";
    ram[ws] := eng[w].tag;
    st[ws] := WRITTEN;
    if !flush then
      done[ws] := true;
    end;
    eng[w].busy := false;
    undefine eng[w].tag;
  end;

  if !flush & a then
    asl := slot(alloc_p);
    assert st[asl] = FREE "allocation of a slot in use";
    st[asl] := OWNED;
    gtag[asl] := alloc_p;
    e := idle_engine();
    eng[e].busy := true;
    eng[e].tag := alloc_p;
    alloc_p := inc(alloc_p);
  end;

  if flush then
    alloc_p := 0;
    commit_n := 0;
    for s: slot_t do
      done[s] := false;
    end;
    for i: eng_t do
      eng[i].busy := false;
      undefine eng[i].tag;
    end;
    drop_core_slots();
  end;

  if commit_n != commit_p & !flush then
    assert one_bit(gray(commit_p), gray(commit_n)) "commit Gray code changes more than one bit";
  end;
  commit_p := commit_n;
  if gray(commit_n) != commit_g.cur then
    xptr_set(commit_g, gray(commit_n));
  end;

  drop_committed();
end;
end;

-- ---------------------------------------------------------------- host_clk edge

rule "host_clk edge in reset"
  h_rst & (commit_g.prev != commit_g.cur | core_up.prev != core_up.cur)
==>
begin
  commit_g.prev := commit_g.cur;
  core_up.prev := core_up.cur;
end;

ruleset rdy: boolean; m_cm: mask_t; m_cu: boolean do
rule "host_clk edge"
  !h_rst
  & ((m_cm + 0) & ((NPTR - 1) - (commit_g.prev ^ commit_g.cur))) = 0
  & (m_cu | core_up.prev != core_up.cur)
==>
var
  run: boolean;
  ren: boolean;
  out_free: boolean;
  rs: slot_t;
  rp_n: ptr_t;
  rd_n: item_t;
  cap_n: item_t;
  skid_n: item_t;
  rpt_n: item_t;
  commit_hn: ptr_t;
begin
  run := host_run();

  -- transfer at this edge (rpt_valid && rpt_ready), also on a clearing edge
  if rpt.valid & rdy then
    assert rpt.data = expect "report out of order, lost or duplicated";
    expect := inc(expect);
  end;

  rp_n := rp;
  rd_n := rd;
  cap_n := cap;
  skid_n := skid;
  rpt_n := rpt;
  commit_hn := bin(cm_s2);

  if run then
    -- issue a read of port B at the read pointer
    ren := !rd.valid & rp != commit_h
           & ((rpt.valid & (skid.valid | cap.valid)) = false)
           & !(skid.valid & cap.valid);
    rs := slot(rp);

    -- capture: data issued at the last edge lands in the capture flop
    if rd.valid then
      assert st[rs] = COMMITTED "host captured a slot that is not committed";
      assert rd.data = gtag[rs] "host read data is not the report written for the slot";
      cap_n := rd;
      free_slot(rs);
      rp_n := inc(rp);
    else
      clear_item(cap_n);
    end;

    if ren then
      assert st[rs] = COMMITTED "host reads a slot that is not committed";
      rd_n.valid := true;
      rd_n.data := ram[rs];
    else
      clear_item(rd_n);
    end;

    -- capture flop -> skid / output register
    out_free := !rpt.valid | rdy;
    if out_free then
      if skid.valid then
        rpt_n := skid;
        if cap.valid then
          skid_n := cap;
        else
          clear_item(skid_n);
        end;
      elsif cap.valid then
        rpt_n := cap;
        clear_item(skid_n);
      else
        clear_item(rpt_n);
      end;
    else
      if cap.valid then
        assert !skid.valid "capture flop overwritten: no room in skid register";
        skid_n := cap;
      end;
    end;
  else
    rp_n := 0;
    commit_hn := 0;
    clear_item(rd_n);
    clear_item(cap_n);
    clear_item(skid_n);
    clear_item(rpt_n);
    expect := 0;
  end;

  rp := rp_n;
  rd := rd_n;
  cap := cap_n;
  skid := skid_n;
  rpt := rpt_n;
  commit_h := commit_hn;

  if gray(rp_n) != rp_g.cur then
    if run then
      assert one_bit(rp_g.cur, gray(rp_n)) "read pointer Gray code changes more than one bit";
    end;
    xptr_set(rp_g, gray(rp_n));
  end;

  -- synchronizers: commit pointer and core reset into host_clk
  cm_s2 := cm_s1;
  cm_s1 := mix(commit_g.prev, commit_g.cur, m_cm);
  commit_g.prev := commit_g.cur;
  if cu_s2 != host_active.cur then
    xbit_set(host_active, cu_s2);
  end;
  cu_s2 := cu_s1;
  if m_cu then
    cu_s1 := core_up.cur;
  else
    cu_s1 := core_up.prev;
  end;
  core_up.prev := core_up.cur;

  drop_committed();
end;
end;

-- ---------------------------------------------------------------- properties

function quiescent(): boolean;
begin
  return !c_rst & !h_rst & !core_flush & host_run()
         & alloc_p = commit_p & commit_p = commit_h & commit_h = rp
         & !eng[0].busy & !eng[1].busy
         & !rd.valid & !cap.valid & !skid.valid & !rpt.valid;
end;

invariant "ownership: RAM defined exactly while written or committed"
  forall s: slot_t do
    (st[s] = WRITTEN | st[s] = COMMITTED) = !isundefined(ram[s])
  end;

invariant "ownership: host reads only committed slots"
  !rd.valid | st[slot(rp)] = COMMITTED;

invariant "ownership: committed slots lie between the read pointer and commit"
  h_rst | !host_run() | c_rst | core_flush
  | forall s: slot_t do
      st[s] = COMMITTED -> in_use(gtag[s], rp) < in_use(commit_p, rp)
    end;

invariant "no loss or duplication: a drained queue has delivered every report"
  !quiescent() | expect = alloc_p;

invariant "allocation never exceeds the depth"
  c_rst | core_flush | !host_run() | in_use(alloc_p, rp) <= NSLOT;

liveness "the queue drains once resets stop"
  !resets_on & quiescent();

liveness "allocation resumes once resets stop"
  !resets_on & alloc_ready();

cover "queue full with the host stalled"
  !resets_on & !c_rst & !h_rst & in_use(alloc_p, rp) = NSLOT & alloc_p = commit_p & rpt.valid & skid.valid;

cover "out-of-order fill: a later slot written before an earlier one"
  !c_rst & !core_flush & st[slot(commit_p)] = OWNED & st[slot(inc(commit_p))] = WRITTEN;

cover "report in the output register when rst_n asserts"
  c_rst & !h_rst & rpt.valid;

cover "read in flight when rst_n asserts"
  c_rst & !h_rst & rd.valid;

cover "host reset while the core holds written slots"
  h_rst & !c_rst & !core_flush & exists s: slot_t do st[s] = WRITTEN end;

cover "garbled read pointer sampled in clk"
  !c_rst & !one_bit(rp_s1, rp_s2) & rp_s1 != rp_s2;
