-- ===========================================================================
-- seq_pipeline.m : sequencer scoreboard and lane pipeline, cycle model
-- ===========================================================================

const
  LANES         : 2;
  REGS          : 3;
  ROWS          : 2;
  CHUNKS        : 4;
  WCB_DEPTH     : 2;
  SLIDE_RESERVE : 2;
  WRITER_SLOTS  : 2;
  READER_SLOTS  : 2;
  OPND_CREDITS  : 1;
  VERSIONS      : 5;
  MENU          : 7;
  UOPS          : 2;

  -- 1 reports a row that a slide up leaves unchanged without taking the bank
  REPORT_ONLY   : 0;

type
  lane_t    : 0 .. LANES - 1;
  reg_t     : 0 .. REGS - 1;
  bank_t    : 0 .. 1;
  row_t     : 0 .. ROWS - 1;
  chunk_t   : 0 .. CHUNKS - 1;
  dest_t    : -1 .. CHUNKS - 1;
  part_t    : 0 .. 1;
  parts_t   : 0 .. 2;
  ver_t     : 0 .. VERSIONS - 1;
  wslot_t   : 0 .. WRITER_SLOTS - 1;
  rslot_t   : 0 .. READER_SLOTS - 1;
  menu_t    : 0 .. MENU - 1;
  choice_t  : 0 .. MENU;

  uop_t : record
    slide : boolean;
    up    : boolean;
    rd    : boolean;
    wr    : boolean;
    vs    : reg_t;
    vd    : reg_t;
  end;

  writer_t : record
    open    : boolean;
    slide   : boolean;
    vd      : reg_t;
    written : array [row_t] of array [lane_t] of boolean;
    sent    : array [row_t] of boolean;
    expect  : array [lane_t] of array [row_t] of ver_t;
    results : array [lane_t] of array [row_t] of boolean;
  end;

  reader_t : record
    open   : boolean;
    slide  : boolean;
    vs     : reg_t;
    done   : array [lane_t] of boolean;
    expect : array [lane_t] of array [row_t] of ver_t;
  end;

  -- dispatch register, broadcast to every lane control register
  control_t : record
    valid : boolean;
    slide : boolean;
    up    : boolean;
    rslot : rslot_t;
    wslot : wslot_t;
    vs    : reg_t;
    vd    : reg_t;
  end;

  report_t : record
    valid : boolean;
    reg   : reg_t;
    row   : row_t;
    wslot : wslot_t;
    slide : boolean;
  end;

  result_t : record
    valid : boolean;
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

  ring_word_t : record
    valid : boolean;
    row   : row_t;
  end;

  lane_state_t : record
    bank         : array [reg_t] of array [row_t] of ver_t;
    reads        : array [rslot_t] of lane_read_t;
    read_count   : 0 .. READER_SLOTS;
    opnd_credits : 0 .. OPND_CREDITS;
    read_done    : boolean;
    slide_active : boolean;
    up           : boolean;
    wslot        : wslot_t;
    rslot        : rslot_t;
    vs           : reg_t;
    vd           : reg_t;
    source_done  : array [row_t] of boolean;
    parts        : array [row_t] of parts_t;
    row_done     : array [row_t] of boolean;
    ring_out     : ring_word_t;
    slide_done   : boolean;
    skid         : result_t;
    report       : array [bank_t] of report_t;
  end;

var
  issued   : 0 .. UOPS;
  head     : uop_t;
  head_ok  : boolean;
  control  : control_t;
  writers  : array [wslot_t] of writer_t;
  readers  : array [rslot_t] of reader_t;
  wcb_free : array [lane_t] of 0 .. WCB_DEPTH;
  arch     : array [lane_t] of array [reg_t] of array [row_t] of ver_t;
  lanes    : array [lane_t] of lane_state_t;
  order    : array [rslot_t] of rslot_t;
  opened   : 0 .. READER_SLOTS;

-- ===========================================================================
-- Micro-op menu and slide geometry
-- ===========================================================================

-- v0 and v2 share bank 0, v1 is in bank 1
function bank_of(v : reg_t) : bank_t;
begin
  return v % 2;
end;

function menu_uop(c : menu_t) : uop_t;
var
  u : uop_t;
begin
  u.slide := false;
  u.rd := false;
  u.wr := false;
  undefine u.up;
  undefine u.vs;
  undefine u.vd;
  switch c
  case 0 : u.rd := true; u.vs := 1;
  case 1 : u.rd := true; u.vs := 2;
  case 2 : u.wr := true; u.vd := 0;
  case 3 : u.wr := true; u.vd := 1;
  case 4 : u.slide := true; u.rd := true; u.wr := true; u.up := true; u.vs := 1; u.vd := 2;
  case 5 : u.slide := true; u.rd := true; u.wr := true; u.up := false; u.vs := 1; u.vd := 2;
  case 6 : u.slide := true; u.rd := true; u.wr := true; u.up := false; u.vs := 2; u.vd := 1;
  endswitch;
  return u;
end;

-- slide up 17 bytes and slide down 33 bytes, in 16-byte chunks
function part_dest(up : boolean; c : chunk_t; b : part_t) : dest_t;
var
  j : -4 .. 7;
begin
  if up then
    j := c + 1 + b;
  else
    j := c - 2 - b;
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

function expected_parts(up : boolean; l : lane_t; m : row_t) : parts_t;
var
  n : parts_t;
begin
  n := 0;
  for c : chunk_t do
    for b : part_t do
      if part_dest(up, c, b) = chunk_of(l, m) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function source_has_part(up : boolean; l : lane_t; m : row_t) : boolean;
begin
  return part_dest(up, chunk_of(l, m), 0) != -1 | part_dest(up, chunk_of(l, m), 1) != -1;
end;

-- ===========================================================================
-- Scoreboard
-- ===========================================================================

function row_complete(w : wslot_t; m : row_t) : boolean;
begin
  return writers[w].open
       & !writers[w].sent[m]
       & forall l : lane_t do writers[w].written[m][l] endforall;
end;

function can_dispatch(u : uop_t; w : wslot_t; r : rslot_t) : boolean;
begin
  if u.rd then
    if readers[r].open then return false; endif;
    if exists x : wslot_t do writers[x].open & writers[x].vd = u.vs endexists then return false; endif;
  endif;
  if u.wr then
    if writers[w].open then return false; endif;
    if exists x : wslot_t do writers[x].open & writers[x].vd = u.vd endexists then return false; endif;
    if exists x : rslot_t do readers[x].open & readers[x].vs = u.vd endexists then return false; endif;
  endif;
  if u.slide then
    if exists l : lane_t do wcb_free[l] < SLIDE_RESERVE endexists then return false; endif;
  endif;
  return true;
end;

function first_free_writer() : wslot_t;
var
  f : wslot_t;
begin
  f := 0;
  for x : wslot_t do
    if !writers[WRITER_SLOTS - 1 - x].open then
      f := WRITER_SLOTS - 1 - x;
    endif;
  endfor;
  return f;
end;

function first_free_reader() : rslot_t;
var
  f : rslot_t;
begin
  f := 0;
  for x : rslot_t do
    if !readers[READER_SLOTS - 1 - x].open then
      f := READER_SLOTS - 1 - x;
    endif;
  endfor;
  return f;
end;

function idle() : boolean;
begin
  return !head_ok
       & !control.valid
       & (forall w : wslot_t do !writers[w].open endforall)
       & (forall r : rslot_t do !readers[r].open endforall);
end;

-- result row still owed by a vector op
function result_allowed(w : wslot_t; l : lane_t; k : row_t) : boolean;
begin
  return writers[w].open & !writers[w].slide & !writers[w].results[l][k];
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- inputs: issue choice (MENU is none), result row per lane, operand credits
ruleset issue : choice_t;
        go0 : boolean; w0 : wslot_t; k0 : row_t;
        go1 : boolean; w1 : wslot_t; k1 : row_t;
        cr0 : boolean; cr1 : boolean do
  rule "clock"
    (issue = MENU | (!head_ok & issued < UOPS))
    & (go0 | (w0 = 0 & k0 = 0))
    & (go1 | (w1 = 0 & k1 = 0))
    & (!go0 | result_allowed(w0, 0, k0))
    & (!go1 | result_allowed(w1, 1, k1))
    & (!cr0 | lanes[0].opnd_credits < OPND_CREDITS)
    & (!cr1 | lanes[1].opnd_credits < OPND_CREDITS)
  ==>
  var
    go       : array [lane_t] of boolean;
    pick_w   : array [lane_t] of wslot_t;
    pick_k   : array [lane_t] of row_t;
    credit_in : array [lane_t] of boolean;
    next     : array [lane_t] of lane_state_t;
    next_w   : array [wslot_t] of writer_t;
    next_r   : array [rslot_t] of reader_t;
    next_control : control_t;
    sent     : boolean;
    newly    : 0 .. ROWS * WRITER_SLOTS;
    w        : wslot_t;
    r        : rslot_t;
    fresh    : ver_t;
    used     : boolean;
    j        : dest_t;
    n        : lane_t;
    m        : row_t;
    e        : lane_read_t;
    slide_write : array [bank_t] of boolean;
    bank_read   : array [bank_t] of boolean;
    pick_row    : boolean;
    next_wcb    : array [lane_t] of 0 .. WCB_DEPTH;
  begin
    next_wcb := wcb_free;
    go[0] := go0; go[1] := go1;
    pick_w[0] := w0; pick_w[1] := w1;
    pick_k[0] := k0; pick_k[1] := k1;
    credit_in[0] := cr0; credit_in[1] := cr1;
    next := lanes;
    next_w := writers;
    next_r := readers;

    -- spine applies the lanes' status registers
    for l : lane_t do
      for b : bank_t do
        if lanes[l].report[b].valid then
          w := lanes[l].report[b].wslot;
          if !writers[w].open | writers[w].vd != lanes[l].report[b].reg | writers[w].slide != lanes[l].report[b].slide then
            error "row report without an open writer";
          endif;
          if writers[w].written[lanes[l].report[b].row][l] then
            error "row reported twice";
          endif;
          next_w[w].written[lanes[l].report[b].row][l] := true;
        endif;
      endfor;
      if lanes[l].read_done then
        used := false;
        for i : rslot_t do
          if !used & i < opened then
            if !readers[order[i]].done[l] then
              used := true;
              next_r[order[i]].done[l] := true;
            endif;
          endif;
        endfor;
        if !used then
          error "read done without an open reader";
        endif;
      endif;
      if lanes[l].slide_done then
        used := false;
        for x : rslot_t do
          if readers[x].open & readers[x].slide & !readers[x].done[l] then
            used := true;
            next_r[x].done[l] := true;
          endif;
        endfor;
        if !used then
          error "slide done without an open slide";
        endif;
        next_wcb[l] := next_wcb[l] + SLIDE_RESERVE;
      endif;
    endfor;

    -- rows completing at this edge
    newly := 0;
    for x : wslot_t do
      for k : row_t do
        if next_w[x].open & !row_complete(x, k) & !next_w[x].sent[k]
           & forall l : lane_t do next_w[x].written[k][l] endforall then
          newly := newly + 1;
        endif;
      endfor;
    endfor;
    cover newly > 2 "more than two rows complete in one cycle";
    cover newly > 1 "two rows complete in one cycle";

    -- one credit a cycle from the complete flags, lowest slot and row first
    sent := false;
    for x : wslot_t do
      for k : row_t do
        if !sent & row_complete(x, k) then
          sent := true;
          for l : lane_t do
            assert lanes[l].bank[writers[x].vd][k] = writers[x].expect[l][k] "credit for a row that holds other data";
          endfor;
          next_w[x].sent[k] := true;
        endif;
      endfor;
    endfor;
    cover sent & exists x : wslot_t do exists k : row_t do row_complete(x, k) & !next_w[x].sent[k] endexists endexists
      "credit held back by another credit";

    -- writers and readers close
    for x : wslot_t do
      if next_w[x].open & forall k : row_t do next_w[x].sent[k] endforall then
        undefine next_w[x];
        next_w[x].open := false;
      endif;
    endfor;
    for x : rslot_t do
      if next_r[x].open & forall l : lane_t do next_r[x].done[l] endforall then
        if !next_r[x].slide then
          assert order[0] = x "readers closed out of order";
          for i : 0 .. READER_SLOTS - 2 do
            if i + 1 < opened then
              order[i] := order[i + 1];
            endif;
          endfor;
          undefine order[opened - 1];
          opened := opened - 1;
        endif;
        undefine next_r[x];
        next_r[x].open := false;
      endif;
    endfor;

    -- dispatch from the head of the issue queue
    undefine next_control;
    next_control.valid := false;
    if head_ok then
      w := first_free_writer();
      r := first_free_reader();
      if can_dispatch(head, w, r) then
        if head.wr then
          undefine fresh;
          for v : ver_t do
            used := exists l : lane_t do exists k : row_t do arch[l][head.vd][k] = v endexists endexists;
            if !used & isundefined(fresh) then
              fresh := v;
            endif;
          endfor;
          next_w[w].open := true;
          next_w[w].slide := head.slide;
          next_w[w].vd := head.vd;
          for k : row_t do
            next_w[w].sent[k] := false;
            for l : lane_t do
              next_w[w].written[k][l] := false;
              if head.slide then
                undefine next_w[w].results[l][k];
              else
                next_w[w].results[l][k] := false;
              endif;
              if head.slide & head.up & expected_parts(head.up, l, k) = 0 then
                next_w[w].expect[l][k] := arch[l][head.vd][k];
              else
                next_w[w].expect[l][k] := fresh;
              endif;
              arch[l][head.vd][k] := next_w[w].expect[l][k];
            endfor;
          endfor;
        endif;
        if head.rd then
          next_r[r].open := true;
          if !head.slide then
            order[opened] := r;
            opened := opened + 1;
          endif;
          next_r[r].slide := head.slide;
          next_r[r].vs := head.vs;
          for l : lane_t do
            next_r[r].done[l] := false;
            for k : row_t do
              next_r[r].expect[l][k] := arch[l][head.vs][k];
            endfor;
          endfor;
        endif;
        if head.slide then
          for l : lane_t do
            next_wcb[l] := next_wcb[l] - SLIDE_RESERVE;
          endfor;
        endif;
        if head.rd then
          next_control.valid := true;
          next_control.slide := head.slide;
          next_control.rslot := r;
          next_control.vs := head.vs;
          if head.slide then
            next_control.up := head.up;
            next_control.wslot := w;
            next_control.vd := head.vd;
          endif;
        endif;
        head_ok := false;
        undefine head;
      endif;
    endif;

    -- issue queue head
    if issue != MENU then
      head := menu_uop(issue);
      head_ok := true;
      issued := issued + 1;
    endif;

    -- lanes
    for l : lane_t do
      next[l].read_done := false;
      next[l].slide_done := false;
      for b : bank_t do
        undefine next[l].report[b];
        next[l].report[b].valid := false;
        slide_write[b] := false;
        bank_read[b] := false;
      endfor;

      -- ring word from the other lane reaches this lane's WCB
      n := (l + 1) % LANES;
      if lanes[n].ring_out.valid then
        assert lanes[l].slide_active "ring word without a slide";
        next[l].parts[lanes[n].ring_out.row] := next[l].parts[lanes[n].ring_out.row] + 1;
      endif;
      undefine next[l].ring_out;
      next[l].ring_out.valid := false;

      if lanes[l].slide_active then
        -- one WCB row write, lowest row first
        pick_row := false;
        for k : row_t do
          if !pick_row & !lanes[l].row_done[k] & expected_parts(lanes[l].up, l, k) > 0
             & lanes[l].parts[k] = expected_parts(lanes[l].up, l, k) then
            pick_row := true;
            slide_write[bank_of(lanes[l].vd)] := true;
            next[l].bank[lanes[l].vd][k] := writers[lanes[l].wslot].expect[l][k];
            next[l].row_done[k] := true;
            next[l].report[bank_of(lanes[l].vd)].valid := true;
            next[l].report[bank_of(lanes[l].vd)].reg := lanes[l].vd;
            next[l].report[bank_of(lanes[l].vd)].row := k;
            next[l].report[bank_of(lanes[l].vd)].wslot := lanes[l].wslot;
            next[l].report[bank_of(lanes[l].vd)].slide := true;
          endif;
        endfor;

        -- rows without source bytes in cycles without a WCB write
        for k : row_t do
          if !pick_row & !lanes[l].row_done[k] & expected_parts(lanes[l].up, l, k) = 0 then
            pick_row := true;
            if !lanes[l].up | REPORT_ONLY = 0 then
              slide_write[bank_of(lanes[l].vd)] := true;
            endif;
            if !lanes[l].up then
              next[l].bank[lanes[l].vd][k] := writers[lanes[l].wslot].expect[l][k];
            endif;
            next[l].row_done[k] := true;
            next[l].report[bank_of(lanes[l].vd)].valid := true;
            next[l].report[bank_of(lanes[l].vd)].reg := lanes[l].vd;
            next[l].report[bank_of(lanes[l].vd)].row := k;
            next[l].report[bank_of(lanes[l].vd)].wslot := lanes[l].wslot;
            next[l].report[bank_of(lanes[l].vd)].slide := true;
          endif;
        endfor;

        -- next source row, one a cycle, word into the ring register or own WCB
        pick_row := false;
        for k : row_t do
          if !pick_row & !lanes[l].source_done[k] then
            pick_row := true;
            bank_read[bank_of(lanes[l].vs)] := true;
            assert lanes[l].bank[lanes[l].vs][k] = readers[lanes[l].rslot].expect[l][k] "slide read returns other data";
            next[l].source_done[k] := true;
            for b : part_t do
              j := part_dest(lanes[l].up, chunk_of(l, k), b);
              if j != -1 then
                if j % LANES = l then
                  next[l].parts[j / LANES] := next[l].parts[j / LANES] + 1;
                else
                  next[l].ring_out.valid := true;
                  next[l].ring_out.row := j / LANES;
                endif;
              endif;
            endfor;
          endif;
        endfor;

        -- slide complete in this lane
        if (forall k : row_t do next[l].source_done[k] & next[l].row_done[k] endforall)
           & !next[l].ring_out.valid then
          next[l].slide_done := true;
          next[l].slide_active := false;
          undefine next[l].up;
          undefine next[l].wslot;
          undefine next[l].rslot;
          undefine next[l].vs;
          undefine next[l].vd;
          undefine next[l].source_done;
          undefine next[l].parts;
          undefine next[l].row_done;
        endif;
      endif;

      -- WCB occupancy
      used := false;
      if next[l].slide_active then
        newly := 0;
        for k : row_t do
          if next[l].parts[k] > 0 & !next[l].row_done[k] then
            newly := newly + 1;
          endif;
        endfor;
        assert newly <= SLIDE_RESERVE "WCB holds more than the slide's reservation";
      endif;

      -- result write unless a slide writes the bank
      if lanes[l].skid.valid then
        if !slide_write[bank_of(lanes[l].skid.reg)] then
          assert !next[l].report[bank_of(lanes[l].skid.reg)].valid "two reports on one bank channel";
          next[l].bank[lanes[l].skid.reg][lanes[l].skid.row] := lanes[l].skid.ver;
          next[l].report[bank_of(lanes[l].skid.reg)].valid := true;
          next[l].report[bank_of(lanes[l].skid.reg)].reg := lanes[l].skid.reg;
          next[l].report[bank_of(lanes[l].skid.reg)].row := lanes[l].skid.row;
          next[l].report[bank_of(lanes[l].skid.reg)].wslot := lanes[l].skid.wslot;
          next[l].report[bank_of(lanes[l].skid.reg)].slide := false;
          undefine next[l].skid;
          next[l].skid.valid := false;
        else
          cover true "result waits for a slide write";
        endif;
      endif;

      -- result accepted when the skid buffer has room at this edge
      if go[l] & !next[l].skid.valid then
        next_w[pick_w[l]].results[l][pick_k[l]] := true;
        next[l].skid.valid := true;
        next[l].skid.reg := writers[pick_w[l]].vd;
        next[l].skid.row := pick_k[l];
        next[l].skid.wslot := pick_w[l];
        next[l].skid.ver := writers[pick_w[l]].expect[l][pick_k[l]];
      endif;

      -- oldest operand read, when the bank has no slide read and a credit is free
      if lanes[l].read_count > 0 & lanes[l].opnd_credits > 0 then
        e := lanes[l].reads[0];
        if !bank_read[bank_of(e.vs)] then
          assert lanes[l].bank[e.vs][e.row] = readers[e.rslot].expect[l][e.row] "operand read returns other data";
          next[l].opnd_credits := next[l].opnd_credits - 1;
          if e.row = ROWS - 1 then
            for i : 0 .. READER_SLOTS - 2 do
              if i + 1 < lanes[l].read_count then
                next[l].reads[i] := lanes[l].reads[i + 1];
              endif;
            endfor;
            undefine next[l].reads[lanes[l].read_count - 1];
            next[l].read_count := lanes[l].read_count - 1;
            next[l].read_done := true;
          else
            next[l].reads[0].row := e.row + 1;
          endif;
        else
          cover true "operand read waits for a slide read";
        endif;
      endif;
      if credit_in[l] then
        next[l].opnd_credits := next[l].opnd_credits + 1;
      endif;

      -- lane control register
      if control.valid then
        if control.slide then
          assert !next[l].slide_active "slide started without WCB room";
          next[l].slide_active := true;
          next[l].up := control.up;
          next[l].wslot := control.wslot;
          next[l].rslot := control.rslot;
          next[l].vs := control.vs;
          next[l].vd := control.vd;
          for k : row_t do
            next[l].source_done[k] := !source_has_part(control.up, l, k);
            next[l].parts[k] := 0;
            next[l].row_done[k] := false;
          endfor;
        else
          assert next[l].read_count < READER_SLOTS "read queue overflow";
          next[l].reads[next[l].read_count].rslot := control.rslot;
          next[l].reads[next[l].read_count].vs := control.vs;
          next[l].reads[next[l].read_count].row := 0;
          next[l].read_count := next[l].read_count + 1;
        endif;
      endif;
    endfor;

    lanes := next;
    writers := next_w;
    readers := next_r;
    control := next_control;
    wcb_free := next_wcb;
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
  head_ok := false;
  undefine control;
  control.valid := false;
  undefine order;
  opened := 0;
  for w : wslot_t do
    undefine writers[w];
    writers[w].open := false;
  endfor;
  for r : rslot_t do
    undefine readers[r];
    readers[r].open := false;
  endfor;
  for l : lane_t do
    wcb_free[l] := WCB_DEPTH;
    undefine lanes[l];
    lanes[l].read_count := 0;
    lanes[l].opnd_credits := OPND_CREDITS;
    lanes[l].read_done := false;
    lanes[l].slide_active := false;
    lanes[l].slide_done := false;
    lanes[l].ring_out.valid := false;
    lanes[l].skid.valid := false;
    for b : bank_t do
      lanes[l].report[b].valid := false;
    endfor;
    for v : reg_t do
      for k : row_t do
        lanes[l].bank[v][k] := 0;
        arch[l][v][k] := 0;
      endfor;
    endfor;
  endfor;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one writer for each register"
  forall x : wslot_t do forall y : wslot_t do
    x = y | !writers[x].open | !writers[y].open | writers[x].vd != writers[y].vd
  endforall endforall;
