-- ===========================================================================
-- credit_protocol.m : spine and lane credit messages
-- ===========================================================================

const
  LANES         : 2;
  REGS          : 2;
  ROWS          : 2;
  CHUNKS        : 4;
  WCB_DEPTH     : 2;
  SLIDE_RESERVE : 2;
  WRITER_SLOTS  : 2;
  READER_SLOTS  : 2;
  OPND_CREDITS  : 1;
  RING_DEPTH    : 2;
  PATTERNS      : 2;
  VERSIONS      : 5;
  FIFO_DEPTH    : 2;
  UOPS          : 3;

  -- 1 selects the credit FIFO with reservation and result back pressure
  PLAN_FIFO     : 0;

type
  lane_t    : 0 .. LANES - 1;
  reg_t     : 0 .. REGS - 1;
  row_t     : 0 .. ROWS - 1;
  chunk_t   : 0 .. CHUNKS - 1;
  dest_t    : -1 .. CHUNKS - 1;
  part_t    : 0 .. 1;
  parts_t   : 0 .. 2;
  ver_t     : 0 .. VERSIONS - 1;
  wslot_t   : 0 .. WRITER_SLOTS - 1;
  rslot_t   : 0 .. READER_SLOTS - 1;
  pattern_t : 0 .. PATTERNS - 1;
  sid_t     : 0 .. 1;

  -- micro-op at the head of the issue queue
  uop_t : record
    slide   : boolean;
    rd      : boolean;
    wr      : boolean;
    vs      : reg_t;
    vd      : reg_t;
    pattern : pattern_t;
  end;

  -- spine tables
  writer_t : record
    open    : boolean;
    slide   : boolean;
    vd      : reg_t;
    written : array [row_t] of array [lane_t] of boolean;
    sent    : array [row_t] of boolean;
    expect  : array [lane_t] of array [row_t] of ver_t;
    results : array [lane_t] of array [row_t] of boolean;
    linked  : boolean;
    source  : rslot_t;
  end;

  reader_t : record
    open   : boolean;
    slide  : boolean;
    vs     : reg_t;
    done   : array [lane_t] of boolean;
    sent   : array [lane_t] of 0 .. ROWS;
    expect : array [lane_t] of array [row_t] of ver_t;
  end;

  fifo_entry_t : record
    wslot : wslot_t;
    row   : row_t;
  end;

  -- spine to lane control
  ctl_kind_t : enum { CTL_SLIDE, CTL_READ };
  ctl_t : record
    kind    : ctl_kind_t;
    rslot   : rslot_t;
    wslot   : wslot_t;
    sid     : sid_t;
    vs      : reg_t;
    vd      : reg_t;
    pattern : pattern_t;
  end;

  -- lane to spine status
  sts_kind_t : enum { STS_WRITE, STS_READ_DONE, STS_SLIDE_DONE };
  sts_t : record
    kind  : sts_kind_t;
    reg   : reg_t;
    row   : row_t;
    wslot : wslot_t;
    slide : boolean;
    sid   : sid_t;
  end;

  ring_word_t : record
    sid : sid_t;
    row : row_t;
  end;

  result_t : record
    reg   : reg_t;
    row   : row_t;
    wslot : wslot_t;
    ver   : ver_t;
  end;

  lane_read_t : record
    rslot : rslot_t;
    vs    : reg_t;
    row   : row_t;
  end;

  lane_state_t : record
    bank         : array [reg_t] of array [row_t] of ver_t;
    reads        : array [rslot_t] of lane_read_t;
    read_count   : 0 .. READER_SLOTS;
    opnd_credits : 0 .. OPND_CREDITS;
    slide_active : boolean;
    sid          : sid_t;
    rslot        : rslot_t;
    wslot        : wslot_t;
    vs           : reg_t;
    vd           : reg_t;
    pattern      : pattern_t;
    source_done  : array [row_t] of boolean;
    parts        : array [row_t] of parts_t;
    row_done     : array [row_t] of boolean;
    skid_valid   : boolean;
    skid         : result_t;
  end;

var
  issued      : 0 .. UOPS;
  head_valid  : boolean;
  head        : uop_t;
  writers     : array [wslot_t] of writer_t;
  readers     : array [rslot_t] of reader_t;
  read_order  : array [rslot_t] of rslot_t;
  read_opened : 0 .. READER_SLOTS;
  wcb_free    : array [lane_t] of 0 .. WCB_DEPTH;
  next_sid    : sid_t;
  arch        : array [lane_t] of array [reg_t] of array [row_t] of ver_t;
  core_expect : array [reg_t] of array [row_t] of boolean;
  fifo        : array [0 .. FIFO_DEPTH - 1] of fifo_entry_t;
  fifo_count  : 0 .. FIFO_DEPTH;
  fifo_held   : 0 .. FIFO_DEPTH;
  lanes       : array [lane_t] of lane_state_t;
  ring        : array [lane_t] of array [0 .. RING_DEPTH - 1] of ring_word_t;
  ring_count  : array [lane_t] of 0 .. RING_DEPTH;

-- ===========================================================================
-- Slide patterns
-- ===========================================================================

-- 0 up 17 bytes, 1 down 33 bytes (16-byte chunks)
function pattern_up(p : pattern_t) : boolean;
begin
  return p = 0;
end;

function pattern_chunks(p : pattern_t) : 1 .. 2;
begin
  return p + 1;
end;

function pattern_rotated(p : pattern_t) : boolean;
begin
  return true;
end;

function part_dest(p : pattern_t; c : chunk_t; b : part_t) : dest_t;
var
  j : -4 .. 7;
begin
  if b = 1 & !pattern_rotated(p) then
    return -1;
  endif;
  if pattern_up(p) then
    j := c + pattern_chunks(p) + b;
  else
    j := c - pattern_chunks(p) - b;
  endif;
  if j < 0 | j >= CHUNKS then
    return -1;
  endif;
  return j;
end;

function chunk_of(l : lane_t; m : row_t) : chunk_t;
begin
  return m * LANES + l;
end;

function expected_parts(p : pattern_t; l : lane_t; m : row_t) : parts_t;
var
  n : parts_t;
begin
  n := 0;
  for c : chunk_t do
    for b : part_t do
      if part_dest(p, c, b) = chunk_of(l, m) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function source_has_part(p : pattern_t; l : lane_t; m : row_t) : boolean;
begin
  return part_dest(p, chunk_of(l, m), 0) != -1
       | part_dest(p, chunk_of(l, m), 1) != -1;
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure wcb_take(l : lane_t; m : row_t);
var
  used : 0 .. ROWS;
begin
  lanes[l].parts[m] := lanes[l].parts[m] + 1;
  used := 0;
  for r : row_t do
    if lanes[l].parts[r] > 0 & !lanes[l].row_done[r] then
      used := used + 1;
    endif;
  endfor;
  assert used <= SLIDE_RESERVE "WCB entry taken beyond the slide's reservation";
end;

function writer_of(v : reg_t) : wslot_t;
var
  found : wslot_t;
begin
  for w : wslot_t do
    if writers[w].open & writers[w].vd = v then
      found := w;
    endif;
  endfor;
  return found;
end;

function row_complete(w : wslot_t; m : row_t) : boolean;
begin
  return writers[w].open
       & !writers[w].sent[m]
       & forall l : lane_t do writers[w].written[m][l] endforall;
end;

function unreserved_room() : 0 .. FIFO_DEPTH;
begin
  return FIFO_DEPTH - fifo_count - fifo_held;
end;

function result_ready(l : lane_t) : boolean;
begin
  if PLAN_FIFO = 1 then
    return !lanes[l].skid_valid & unreserved_room() > 0;
  endif;
  return !lanes[l].skid_valid;
end;

function idle() : boolean;
begin
  return !head_valid
       & (forall w : wslot_t do !writers[w].open endforall)
       & (forall r : rslot_t do !readers[r].open endforall);
end;

-- ===========================================================================
-- Issue stage
-- ===========================================================================

ruleset vs : reg_t; rd : boolean do
  rule "issue vector op that reads"
    !head_valid & rd & issued < UOPS
  ==>
  begin
    head.slide := false;
    head.rd := true;
    head.wr := false;
    head.vs := vs;
    undefine head.vd;
    undefine head.pattern;
    head_valid := true;
    issued := issued + 1;
  end;
endruleset;

ruleset vd : reg_t do
  rule "issue vector op that writes"
    !head_valid & issued < UOPS
  ==>
  begin
    head.slide := false;
    head.rd := false;
    head.wr := true;
    undefine head.vs;
    head.vd := vd;
    undefine head.pattern;
    head_valid := true;
    issued := issued + 1;
  end;
endruleset;

-- a source that is also the destination, the case that needs ordered results
ruleset vs : reg_t; vd : reg_t do
  rule "issue vector op that reads and writes"
    !head_valid & vs = vd & issued < UOPS
  ==>
  begin
    head.slide := false;
    head.rd := true;
    head.wr := true;
    head.vs := vs;
    head.vd := vd;
    undefine head.pattern;
    head_valid := true;
    issued := issued + 1;
  end;
endruleset;

ruleset vs : reg_t; vd : reg_t; p : pattern_t do
  rule "issue slide"
    !head_valid & vs != vd & issued < UOPS
  ==>
  begin
    head.slide := true;
    head.rd := true;
    head.wr := true;
    head.vs := vs;
    head.vd := vd;
    head.pattern := p;
    head_valid := true;
    issued := issued + 1;
  end;
endruleset;

-- ===========================================================================
-- Spine dispatch
-- ===========================================================================

-- every lane captures the broadcast at the same edge
procedure lane_control(l : lane_t; m : ctl_t);
begin
  if m.kind = CTL_SLIDE then
    if lanes[l].slide_active then
      error "slide started without WCB room";
    endif;
    lanes[l].slide_active := true;
    lanes[l].sid := m.sid;
    lanes[l].rslot := m.rslot;
    lanes[l].wslot := m.wslot;
    lanes[l].vs := m.vs;
    lanes[l].vd := m.vd;
    lanes[l].pattern := m.pattern;
    for k : row_t do
      lanes[l].source_done[k] := !source_has_part(m.pattern, l, k);
      lanes[l].parts[k] := 0;
      lanes[l].row_done[k] := false;
    endfor;
  else
    if lanes[l].read_count = READER_SLOTS then
      error "read queue overflow";
    endif;
    lanes[l].reads[lanes[l].read_count].rslot := m.rslot;
    lanes[l].reads[lanes[l].read_count].vs := m.vs;
    lanes[l].reads[lanes[l].read_count].row := 0;
    lanes[l].read_count := lanes[l].read_count + 1;
  endif;
end;

ruleset w : wslot_t; r : rslot_t do
  rule "dispatch"
    head_valid
    & (!head.rd | (!readers[r].open
                   & forall x : wslot_t do !(writers[x].open & writers[x].vd = head.vs) endforall))
    & (!head.wr | (!writers[w].open
                   & forall x : wslot_t do !(writers[x].open & writers[x].vd = head.vd) endforall
                   & forall x : rslot_t do !(readers[x].open & readers[x].vs = head.vd) endforall))
    & (!head.slide | forall l : lane_t do wcb_free[l] >= SLIDE_RESERVE endforall)
    & (PLAN_FIFO = 0 | !head.wr | unreserved_room() >= ROWS)
    & (head.rd | r = 0)
    & (head.wr | w = 0)
  ==>
  var
    fresh : ver_t;
    used  : boolean;
    m     : ctl_t;
  begin
    -- new data version
    if head.wr then
      for v : ver_t do
        used := exists l : lane_t do exists k : row_t do arch[l][head.vd][k] = v endexists endexists;
        if !used & isundefined(fresh) then
          fresh := v;
        endif;
      endfor;
      assert !isundefined(fresh) "no free data version";
    endif;

    -- reader slot
    if head.rd then
      readers[r].open := true;
      readers[r].slide := head.slide;
      readers[r].vs := head.vs;
      for l : lane_t do
        readers[r].done[l] := false;
        readers[r].sent[l] := 0;
        for k : row_t do
          readers[r].expect[l][k] := arch[l][head.vs][k];
        endfor;
      endfor;
      if !head.slide then
        read_order[read_opened] := r;
        read_opened := read_opened + 1;
      endif;
    endif;

    -- writer slot
    if head.wr then
      writers[w].open := true;
      writers[w].slide := head.slide;
      writers[w].vd := head.vd;
      writers[w].linked := head.rd & !head.slide;
      if writers[w].linked then
        writers[w].source := r;
      else
        undefine writers[w].source;
      endif;
      for k : row_t do
        writers[w].sent[k] := false;
        core_expect[head.vd][k] := true;
        for l : lane_t do
          writers[w].written[k][l] := false;
          if head.slide then
            undefine writers[w].results[l][k];
          else
            writers[w].results[l][k] := false;
          endif;
          if head.slide & pattern_up(head.pattern) & expected_parts(head.pattern, l, k) = 0 then
            writers[w].expect[l][k] := arch[l][head.vd][k];
          else
            writers[w].expect[l][k] := fresh;
          endif;
          arch[l][head.vd][k] := writers[w].expect[l][k];
        endfor;
      endfor;
      if PLAN_FIFO = 1 then
        fifo_held := fifo_held + ROWS;
      endif;
    endif;

    -- broadcast to the lanes
    if head.slide then
      for l : lane_t do
        wcb_free[l] := wcb_free[l] - SLIDE_RESERVE;
      endfor;
      m.kind := CTL_SLIDE;
      m.rslot := r;
      m.wslot := w;
      m.sid := next_sid;
      m.vs := head.vs;
      m.vd := head.vd;
      m.pattern := head.pattern;
      next_sid := 1 - next_sid;
      for l : lane_t do
        lane_control(l, m);
      endfor;
    elsif head.rd then
      m.kind := CTL_READ;
      m.rslot := r;
      undefine m.wslot;
      undefine m.sid;
      m.vs := head.vs;
      undefine m.vd;
      undefine m.pattern;
      for l : lane_t do
        lane_control(l, m);
      endfor;
    endif;

    head_valid := false;
    undefine head;
  end;
endruleset;

-- ===========================================================================
-- Spine status collection
-- ===========================================================================

-- status registers reach the spine in order and without back pressure
procedure spine_status(l : lane_t; m : sts_t);
var
  found : boolean;
  r     : rslot_t;
  w     : wslot_t;
begin
  switch m.kind
  case STS_WRITE :
    w := m.wslot;
    if !writers[w].open | writers[w].vd != m.reg | writers[w].slide != m.slide then
      error "row report without an open writer";
    endif;
    if writers[w].written[m.row][l] then
      error "row reported twice";
    endif;
    writers[w].written[m.row][l] := true;
    if PLAN_FIFO = 1 & row_complete(w, m.row) then
      if fifo_count = FIFO_DEPTH then
        error "credit lost at a full credit FIFO";
      endif;
      fifo[fifo_count].wslot := w;
      fifo[fifo_count].row := m.row;
      fifo_count := fifo_count + 1;
      fifo_held := fifo_held - 1;
    endif;

  case STS_READ_DONE :
    found := false;
    for i : rslot_t do
      if !found & i < read_opened then
        if !readers[read_order[i]].done[l] then
          r := read_order[i];
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      error "read done without an open reader";
    endif;
    readers[r].done[l] := true;

  case STS_SLIDE_DONE :
    found := false;
    for i : rslot_t do
      if readers[i].open & readers[i].slide then
        if !readers[i].done[l] then
          found := true;
          r := i;
        endif;
      endif;
    endfor;
    if !found then
      error "slide done without an open slide in this lane";
    endif;
    readers[r].done[l] := true;
    wcb_free[l] := wcb_free[l] + SLIDE_RESERVE;
  endswitch;
end;

-- reader closes once every lane has reported
ruleset r : rslot_t do
  rule "close reader"
    readers[r].open & forall l : lane_t do readers[r].done[l] endforall
    & (readers[r].slide | read_order[0] = r)
  ==>
  var
    j : 0 .. READER_SLOTS;
  begin
    if !readers[r].slide then
      assert read_order[0] = r "readers closed out of order";
      for i : 0 .. READER_SLOTS - 2 do
        if i + 1 < read_opened then
          read_order[i] := read_order[i + 1];
        endif;
      endfor;
      undefine read_order[read_opened - 1];
      read_opened := read_opened - 1;
    endif;
    for w : wslot_t do
      if writers[w].open & !writers[w].slide then
        if writers[w].linked then
          if writers[w].source = r then
            writers[w].linked := false;
            undefine writers[w].source;
          endif;
        endif;
      endif;
    endfor;
    undefine readers[r];
    readers[r].open := false;
  end;
endruleset;

-- ===========================================================================
-- Credit return
-- ===========================================================================

procedure send_credit(w : wslot_t; k : row_t);
begin
  for l : lane_t do
    assert writers[w].written[k][l] "credit before every lane wrote the row";
    assert lanes[l].bank[writers[w].vd][k] = writers[w].expect[l][k] "credit for a row that holds other data";
  endfor;
  if !core_expect[writers[w].vd][k] then
    error "duplicate credit";
  endif;
  core_expect[writers[w].vd][k] := false;
  writers[w].sent[k] := true;
  if forall x : row_t do writers[w].sent[x] endforall then
    undefine writers[w];
    writers[w].open := false;
  endif;
end;

ruleset w : wslot_t; k : row_t do
  rule "send flagged credit"
    PLAN_FIFO = 0 & row_complete(w, k)
  ==>
  begin
    send_credit(w, k);
  end;
endruleset;

rule "send credit from FIFO"
  PLAN_FIFO = 1 & fifo_count > 0
==>
var
  e : fifo_entry_t;
begin
  e := fifo[0];
  for i : 0 .. FIFO_DEPTH - 2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[fifo_count - 1];
  fifo_count := fifo_count - 1;
  send_credit(e.wslot, e.row);
end;

-- ===========================================================================
-- Arithmetic partition
-- ===========================================================================

-- A lane's result row follows that lane's operand row of the same micro-op,
-- as in any element-wise operation.
function operands_in(w : wslot_t; l : lane_t; k : row_t) : boolean;
begin
  if !writers[w].linked then
    return true;
  endif;
  return readers[writers[w].source].sent[l] > k;
end;

ruleset l : lane_t; w : wslot_t; k : row_t do
  rule "arithmetic sends result"
    writers[w].open & !writers[w].slide & !writers[w].results[l][k] & result_ready(l)
    & operands_in(w, l, k)
  ==>
  begin
    writers[w].results[l][k] := true;
    lanes[l].skid_valid := true;
    lanes[l].skid.reg := writers[w].vd;
    lanes[l].skid.row := k;
    lanes[l].skid.wslot := w;
    lanes[l].skid.ver := writers[w].expect[l][k];
  end;
endruleset;

ruleset l : lane_t do
  rule "arithmetic returns operand credit"
    lanes[l].opnd_credits < OPND_CREDITS
  ==>
  begin
    lanes[l].opnd_credits := lanes[l].opnd_credits + 1;
  end;
endruleset;

-- ===========================================================================
-- Lane
-- ===========================================================================

ruleset l : lane_t do
  rule "lane reads operand row"
    lanes[l].read_count > 0 & lanes[l].opnd_credits > 0
  ==>
  var
    e : lane_read_t;
    m : sts_t;
  begin
    e := lanes[l].reads[0];
    assert lanes[l].bank[e.vs][e.row] = readers[e.rslot].expect[l][e.row] "operand read returns other data";
    lanes[l].opnd_credits := lanes[l].opnd_credits - 1;
    readers[e.rslot].sent[l] := readers[e.rslot].sent[l] + 1;
    if e.row = ROWS - 1 then
      for i : 0 .. READER_SLOTS - 2 do
        if i + 1 < lanes[l].read_count then
          lanes[l].reads[i] := lanes[l].reads[i + 1];
        endif;
      endfor;
      undefine lanes[l].reads[lanes[l].read_count - 1];
      lanes[l].read_count := lanes[l].read_count - 1;
      m.kind := STS_READ_DONE;
      undefine m.reg;
      undefine m.row;
      undefine m.wslot;
      undefine m.slide;
      undefine m.sid;
      spine_status(l, m);
    else
      lanes[l].reads[0].row := e.row + 1;
    endif;
  end;

  rule "lane writes result"
    lanes[l].skid_valid
  ==>
  var
    e : result_t;
    m : sts_t;
  begin
    e := lanes[l].skid;
    lanes[l].bank[e.reg][e.row] := e.ver;
    lanes[l].skid_valid := false;
    undefine lanes[l].skid;
    m.kind := STS_WRITE;
    m.reg := e.reg;
    m.row := e.row;
    m.wslot := e.wslot;
    m.slide := false;
    undefine m.sid;
    spine_status(l, m);
  end;

  rule "lane ends slide"
    lanes[l].slide_active
    & (forall k : row_t do lanes[l].source_done[k] & lanes[l].row_done[k] endforall)
   
  ==>
  var
    m : sts_t;
  begin
    m.kind := STS_SLIDE_DONE;
    undefine m.reg;
    undefine m.row;
    undefine m.wslot;
    undefine m.slide;
    m.sid := lanes[l].sid;
    spine_status(l, m);
    lanes[l].slide_active := false;
    undefine lanes[l].sid;
    undefine lanes[l].rslot;
    undefine lanes[l].wslot;
    undefine lanes[l].vs;
    undefine lanes[l].vd;
    undefine lanes[l].pattern;
    undefine lanes[l].source_done;
    undefine lanes[l].parts;
    undefine lanes[l].row_done;
  end;

  rule "lane takes ring word"
    ring_count[l] > 0 & lanes[l].slide_active
  ==>
  var
    e : ring_word_t;
  begin
    e := ring[l][0];
    for i : 0 .. RING_DEPTH - 2 do
      if i + 1 < ring_count[l] then
        ring[l][i] := ring[l][i + 1];
      endif;
    endfor;
    undefine ring[l][ring_count[l] - 1];
    ring_count[l] := ring_count[l] - 1;
    if e.sid != lanes[l].sid then
      error "ring word of another slide";
    endif;
    if lanes[l].parts[e.row] = expected_parts(lanes[l].pattern, l, e.row) then
      error "ring word for a row that has all its parts";
    endif;
    wcb_take(l, e.row);
  end;
endruleset;

ruleset l : lane_t; k : row_t do
  rule "lane reads slide source row"
    lanes[l].slide_active & !lanes[l].source_done[k]
  ==>
  var
    j : dest_t;
    n : lane_t;
    e : ring_word_t;
  begin
    assert lanes[l].bank[lanes[l].vs][k] = readers[lanes[l].rslot].expect[l][k] "slide read returns other data";
    lanes[l].source_done[k] := true;
    for b : part_t do
      j := part_dest(lanes[l].pattern, chunk_of(l, k), b);
      if j != -1 then
        n := j % LANES;
        if n = l then
          wcb_take(l, j / LANES);
        else
          assert ring_count[n] < RING_DEPTH "ring overflow";
          e.sid := lanes[l].sid;
          e.row := j / LANES;
          ring[n][ring_count[n]] := e;
          ring_count[n] := ring_count[n] + 1;
        endif;
      endif;
    endfor;
  end;

  rule "lane writes slide row"
    lanes[l].slide_active
    & !lanes[l].row_done[k]
    & lanes[l].parts[k] = expected_parts(lanes[l].pattern, l, k)
   
  ==>
  var
    m : sts_t;
  begin
    -- rows without source bytes are zero rows (down) or unchanged rows (up)
    if expected_parts(lanes[l].pattern, l, k) > 0 | !pattern_up(lanes[l].pattern) then
      lanes[l].bank[lanes[l].vd][k] := writers[lanes[l].wslot].expect[l][k];
    endif;
    lanes[l].row_done[k] := true;
    m.kind := STS_WRITE;
    m.reg := lanes[l].vd;
    m.row := k;
    m.wslot := lanes[l].wslot;
    m.slide := true;
    undefine m.sid;
    spine_status(l, m);
  end;
endruleset;

-- the run ends here, so an idle state is not a deadlock
rule "end of run"
  issued = UOPS & idle()
==>
begin
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  issued := 0;
  undefine head;
  head_valid := false;
  for w : wslot_t do
    undefine writers[w];
    writers[w].open := false;
  endfor;
  for r : rslot_t do
    undefine readers[r];
    readers[r].open := false;
  endfor;
  undefine read_order;
  read_opened := 0;
  next_sid := 0;
  undefine fifo;
  fifo_count := 0;
  fifo_held := 0;
  for l : lane_t do
    wcb_free[l] := WCB_DEPTH;
    undefine lanes[l];
    lanes[l].read_count := 0;
    lanes[l].opnd_credits := OPND_CREDITS;
    lanes[l].slide_active := false;
    lanes[l].skid_valid := false;
    for v : reg_t do
      for k : row_t do
        lanes[l].bank[v][k] := 0;
        arch[l][v][k] := 0;
      endfor;
    endfor;
    undefine ring[l];
    ring_count[l] := 0;
  endfor;
  for v : reg_t do
    for k : row_t do
      core_expect[v][k] := false;
    endfor;
  endfor;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "WCB reservations balance"
  forall l : lane_t do
    wcb_free[l] + (exists r : rslot_t do readers[r].open & readers[r].slide & !readers[r].done[l] endexists
                   ? SLIDE_RESERVE : 0) = WCB_DEPTH
  endforall;

invariant "one writer for each register"
  forall x : wslot_t do forall y : wslot_t do
    x = y | !writers[x].open | !writers[y].open | writers[x].vd != writers[y].vd
  endforall endforall;
