const
  WINDOW : 3;
  BANKS : 2;
  ROWS : 2;

  MISS_AGE : 2;
  DIR_WAIT : 2;
  DIR_HOLD : 3;
  WRITE_HIGH : 2;
  WRITE_LOW : 1;
  POSTPONE_LIMIT : 1;

  -- cycles from the update of an ACT until its bank may take a PRE, the RTL floor for a short tRAS
  RAS_COUNT : 4;

  -- the neighbor offers a write's line within this many cycles of its request
  LINE_LIMIT : 2;

  -- ages saturate here, so it must not be below any threshold above
  AGE_LIMIT : 2;
  WAIT_LIMIT : 24;

  -- refresh is left out of the checked size, see the documents
  REFRESH : false;

  FORWARD_HIT : true;
  OLDER_HIT_CLOSE : true;
  FREE_OLDER_HIT : true;

type
  bank_t : scalarset(BANKS);
  row_t : scalarset(ROWS);
  index_t : 0..WINDOW - 1;
  fill_t : 0..WINDOW;
  count_t : 0..WINDOW + 1;
  age_t : 0..AGE_LIMIT;
  wait_t : 0..WAIT_LIMIT;
  hold_t : 0..DIR_HOLD;
  other_t : 0..DIR_WAIT;
  ras_t : 0..RAS_COUNT;
  owed_t : 0..POSTPONE_LIMIT + 1;
  row_command_t : enum { NOP, ACT, PRE, REFPB };

  entry_t : record
    bank : bank_t;
    row : row_t;
    write : boolean;
    line : boolean;
    hit : boolean;
    pred : boolean;
    age : age_t;
  end;

  bank_state_t : record
    open : boolean;
    row : row_t;
    close : boolean;
    ras : ras_t;
    aged_miss : boolean;
  end;

  row_decision_t : record
    command : row_command_t;
    bank : bank_t;
    row : row_t;
  end;

  column_decision_t : record
    fire : boolean;
    write : boolean;
    bank : bank_t;
  end;

var
  entry : array [index_t] of entry_t;
  fill : fill_t;
  bank : array [bank_t] of bank_state_t;
  row_q : row_decision_t;
  column_q : column_decision_t;
  write_direction : boolean;
  hold_count : hold_t;
  other_wait : other_t;
  owed : owed_t;
  refresh_next : bank_t;
  oldest_wait : wait_t;
  oldest_refresh : boolean;

function counted(i : index_t) : boolean;
begin
  return !entry[i].write | entry[i].line;
end;

-- an entry whose predecessor issued last cycle takes its hit flag now
function released(i : index_t) : boolean;
begin
  if i >= fill | !entry[i].pred then
    return false;
  end;
  for j : index_t do
    if j < i & entry[j].bank = entry[i].bank & entry[j].row = entry[i].row then
      return false;
    end;
  end;
  return true;
end;

function hit_soon(i : index_t) : boolean;
begin
  return entry[i].hit | released(i);
end;

function act_base(i : index_t) : boolean;
begin
  return i < fill & !entry[i].hit & !entry[i].pred & counted(i);
end;

-- masks of the decision taken last cycle, whose bank update is still pending
function pre_ref_pending(b : bank_t) : boolean;
begin
  return (row_q.command = PRE | row_q.command = REFPB) & row_q.bank = b;
end;

function closing(b : bank_t) : boolean;
begin
  return row_q.command = PRE & row_q.bank = b;
end;

function column_hold(b : bank_t) : boolean;
begin
  return column_q.fire & column_q.bank = b;
end;

function col_ok(b : bank_t) : boolean;
begin
  return bank[b].open & !bank[b].close & !closing(b);
end;

function act_ok(b : bank_t) : boolean;
begin
  return !bank[b].open & !bank[b].close & !pre_ref_pending(b);
end;

function ref_ok(b : bank_t) : boolean;
begin
  return !bank[b].open & !pre_ref_pending(b) & row_q.command != ACT & row_q.command != PRE;
end;

function pre_ok(b : bank_t) : boolean;
begin
  return bank[b].open & bank[b].ras = 0 & !pre_ref_pending(b) & !column_hold(b);
end;

function column_candidate(i : index_t) : boolean;
var
  e : entry_t;
begin
  if i >= fill then
    return false;
  end;
  e := entry[i];
  if !e.hit | e.pred | !col_ok(e.bank) then
    return false;
  end;
  if e.write then
    return e.line & write_direction & !(column_q.fire & !column_q.write);
  else
    return !write_direction & !(column_q.fire & column_q.write);
  end;
end;

function has_hit(b : bank_t) : boolean;
begin
  for i : index_t do
    if i < fill & entry[i].bank = b & hit_soon(i) then
      return true;
    end;
  end;
  return false;
end;

function has_candidate(b : bank_t) : boolean;
begin
  for i : index_t do
    if act_base(i) & entry[i].bank = b then
      return true;
    end;
  end;
  return false;
end;

-- last cycle's ACT marks this entry at the end of the cycle
function act_marking(i : index_t) : boolean;
begin
  return row_q.command = ACT & row_q.bank = entry[i].bank & row_q.row = entry[i].row & !entry[i].pred;
end;

-- aged miss with no older counted hit anywhere in the window. the older hit must be free to issue:
-- not a write without its line, and no older entry of its bank and row still waiting
function aged_miss(i : index_t) : boolean;
begin
  if i >= fill | hit_soon(i) | entry[i].pred | act_marking(i) | !counted(i) | entry[i].age < MISS_AGE then
    return false;
  end;
  if OLDER_HIT_CLOSE then
    for j : index_t do
      if j < i & hit_soon(j) & counted(j) & (!FREE_OLDER_HIT | !entry[j].pred | released(j)) then
        return false;
      end;
    end;
  end;
  return true;
end;

function oldest_unbound() : fill_t;
begin
  for i : index_t do
    if i < fill & entry[i].write & !entry[i].line then
      return i;
    end;
  end;
  return WINDOW;
end;

-- waiting counts lag the window by the column decision of last cycle
function waiting(write : boolean) : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : index_t do
    if i < fill & entry[i].write = write & counted(i) then
      n := n + 1;
    end;
  end;
  if column_q.fire & column_q.write = write then
    n := n + 1;
  end;
  return n;
end;

-- bank state as the DRAM sees it when this cycle's commands arrive
function dram_open(b : bank_t) : boolean;
begin
  if row_q.command = ACT & row_q.bank = b then
    return true;
  elsif row_q.command = PRE & row_q.bank = b then
    return false;
  end;
  return bank[b].open;
end;

function dram_hits(b : bank_t; r : row_t) : boolean;
begin
  if row_q.command = ACT & row_q.bank = b then
    return row_q.row = r;
  end;
  return dram_open(b) & bank[b].row = r;
end;

startstate
begin
  fill := 0;
  for i : index_t do
    undefine entry[i];
  end;
  for b : bank_t do
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].close := false;
    bank[b].ras := 0;
    bank[b].aged_miss := false;
  end;
  row_q.command := NOP;
  undefine row_q.bank;
  undefine row_q.row;
  column_q.fire := false;
  undefine column_q.write;
  undefine column_q.bank;
  write_direction := false;
  hold_count := 0;
  other_wait := 0;
  owed := 0;
  -- banks are a scalarset, so any one may start the refresh turn
  undefine refresh_next;
  if REFRESH then
    for c : bank_t do
      refresh_next := c;
    end;
  end;
  undefine oldest_wait;
  oldest_refresh := false;
end;

procedure cycle(arrive : boolean; b : bank_t; r : row_t; write : boolean;
                with_line : boolean; late_line : boolean; refresh_tick : boolean;
                pre_choice : bank_t);
var
  column : fill_t;
  act_entry : fill_t;
  act_row : row_t;
  column_bank : bank_t;
  row_command : row_command_t;
  row_bank : bank_t;
  pre_any : boolean;
  pre_close : array [bank_t] of boolean;
  pre_miss : array [bank_t] of boolean;
  close_next : array [bank_t] of boolean;
  aged_next : array [bank_t] of boolean;
  hit_next : array [index_t] of boolean;
  pred_next : array [index_t] of boolean;
  alloc_hit : boolean;
  alloc_pred : boolean;
  reads : count_t;
  writes : count_t;
  current_any : boolean;
  other_any : boolean;
  switch_over : boolean;
  direction_next : boolean;
  refresh_force : boolean;
  unbound : fill_t;
  next_entry : array [index_t] of entry_t;
  next_fill : fill_t;
  was_empty : boolean;
  act_marked : fill_t;
begin
  was_empty := fill = 0;

  -- successor release
  for i : index_t do
    if released(i) & !(column_q.fire & column_q.bank = entry[i].bank) then
      error "released without its predecessor's column command";
    end;
  end;

  -- column pick
  column := WINDOW;
  for i : index_t do
    if column = WINDOW & column_candidate(i) then
      column := i;
    end;
  end;

  -- activate pick
  act_entry := WINDOW;
  if row_q.command != ACT then
    for i : index_t do
      if act_entry = WINDOW & act_base(i) & act_ok(entry[i].bank) then
        act_entry := i;
      end;
    end;
  end;

  -- row command priority
  refresh_force := owed >= POSTPONE_LIMIT;
  row_command := NOP;
  undefine row_bank;
  undefine act_row;
  for c : bank_t do
    pre_close[c] := bank[c].close & pre_ok(c);
    pre_miss[c] := pre_ok(c) & !has_hit(c) & has_candidate(c);
  end;
  pre_any := false;
  for c : bank_t do
    pre_any := pre_any | pre_close[c];
  end;
  if refresh_force & ref_ok(refresh_next) then
    row_command := REFPB;
    row_bank := refresh_next;
  elsif refresh_force & !bank[refresh_next].open then
    -- a forced refresh with its bank closed holds every ACT and PRE
    row_command := NOP;
  elsif pre_any then
    -- the RTL takes the lowest bank, the model any of them
    row_command := PRE;
    row_bank := pre_choice;
    for c : bank_t do
      if !pre_close[row_bank] & pre_close[c] then
        row_bank := c;
      end;
    end;
  elsif act_entry < WINDOW then
    row_command := ACT;
    row_bank := entry[act_entry].bank;
    act_row := entry[act_entry].row;
  else
    for c : bank_t do
      pre_any := pre_any | pre_miss[c];
    end;
    if pre_any then
      row_command := PRE;
      row_bank := pre_choice;
      for c : bank_t do
        if !pre_miss[row_bank] & pre_miss[c] then
          row_bank := c;
        end;
      end;
    elsif owed > 0 & ref_ok(refresh_next) & !has_candidate(refresh_next) then
      row_command := REFPB;
      row_bank := refresh_next;
    end;
  end;

  -- dram rules
  undefine column_bank;
  if column < WINDOW then
    column_bank := entry[column].bank;
    if !dram_hits(entry[column].bank, entry[column].row) then
      error "column command to a closed bank or another row";
    end;
    if row_q.command != NOP & row_q.bank = entry[column].bank then
      error "column command in the cycle after a row command to its bank";
    end;
    for j : index_t do
      if j < column & entry[j].bank = entry[column].bank & entry[j].row = entry[column].row then
        error "column command ahead of an older request to its row";
      end;
    end;
    if row_command != NOP & row_bank = entry[column].bank then
      error "row and column command on one bank";
    end;
  end;
  if row_command != NOP & row_q.command != NOP & row_q.bank = row_bank then
    error "row command in the cycle after a row command to its bank";
  end;
  if (row_command = ACT | row_command = REFPB) & dram_open(row_bank) then
    error "ACT or REFPB to an open bank";
  end;
  if row_command = PRE & !dram_open(row_bank) then
    error "PRE to a closed bank";
  end;

  -- close requests and aged misses, both registered
  for c : bank_t do
    close_next[c] := (refresh_force & refresh_next = c) | (bank[c].open & !closing(c) & bank[c].aged_miss);
    aged_next[c] := false;
  end;
  for i : index_t do
    if aged_miss(i) then
      aged_next[entry[i].bank] := true;
    end;
  end;

  -- direction
  reads := waiting(false);
  writes := waiting(true);
  if write_direction then
    current_any := writes > 0;
    other_any := reads > 0;
  else
    current_any := reads > 0;
    other_any := writes > 0;
  end;
  switch_over := false;
  if other_any & !current_any then
    switch_over := true;
  elsif other_any & hold_count = 0 then
    switch_over := other_wait >= DIR_WAIT
                   | (!write_direction & writes >= WRITE_HIGH)
                   | (write_direction & writes <= WRITE_LOW);
  end;
  if reads = 0 & writes = 0 & arrive & (!write | with_line) then
    direction_next := write;
  else
    direction_next := write_direction != switch_over;
  end;
  if direction_next != write_direction then
    hold_count := DIR_HOLD;
  elsif hold_count > 0 then
    hold_count := hold_count - 1;
  end;
  if direction_next != write_direction | !other_any then
    other_wait := 0;
  elsif other_wait < DIR_WAIT then
    other_wait := other_wait + 1;
  end;

  -- hit flags from last cycle's row decision and from released successors
  act_marked := 0;
  for i : index_t do
    hit_next[i] := false;
    pred_next[i] := false;
    if i < fill then
      hit_next[i] := entry[i].hit;
      pred_next[i] := entry[i].pred;
      if released(i) then
        hit_next[i] := true;
        pred_next[i] := false;
      elsif act_marking(i) then
        hit_next[i] := true;
        act_marked := act_marked + 1;
      elsif row_q.command = PRE & row_q.bank = entry[i].bank then
        hit_next[i] := false;
      end;
    end;
  end;
  if row_q.command = ACT & act_marked != 1 then
    error "ACT does not mark exactly one entry";
  end;
  for i : index_t do
    if i < fill then
      entry[i].hit := hit_next[i];
      entry[i].pred := pred_next[i];
    end;
  end;

  -- late line binds to the oldest unbound write
  unbound := oldest_unbound();
  if late_line then
    entry[unbound].line := true;
  end;

  -- allocation, with the hit flag forwarded from last cycle's row decision
  if arrive then
    alloc_pred := false;
    for i : index_t do
      if i < fill & entry[i].bank = b & entry[i].row = r then
        alloc_pred := true;
      end;
    end;
    alloc_hit := bank[b].open & bank[b].row = r;
    if FORWARD_HIT & row_q.command != NOP & row_q.bank = b then
      alloc_hit := row_q.command = ACT & row_q.row = r;
    end;
    entry[fill].bank := b;
    entry[fill].row := r;
    entry[fill].write := write;
    entry[fill].line := with_line;
    entry[fill].hit := alloc_hit;
    entry[fill].pred := alloc_pred;
    entry[fill].age := 0;
    fill := fill + 1;
  end;

  -- column issue and aging
  next_fill := 0;
  for i : index_t do
    undefine next_entry[i];
  end;
  for i : index_t do
    if i < fill & i != column then
      next_entry[next_fill] := entry[i];
      if (i != fill - 1 | !arrive) & next_entry[next_fill].age < AGE_LIMIT then
        next_entry[next_fill].age := next_entry[next_fill].age + 1;
      end;
      next_fill := next_fill + 1;
    end;
  end;
  entry := next_entry;
  fill := next_fill;

  -- wait of the oldest entry since it became the oldest
  if fill = 0 then
    undefine oldest_wait;
    oldest_refresh := false;
  elsif column = 0 | was_empty then
    oldest_wait := 0;
    oldest_refresh := refresh_tick;
  else
    if oldest_wait < WAIT_LIMIT then
      oldest_wait := oldest_wait + 1;
    end;
    oldest_refresh := oldest_refresh | refresh_tick;
  end;

  -- bank table takes last cycle's row decision
  for c : bank_t do
    if bank[c].ras > 0 then
      bank[c].ras := bank[c].ras - 1;
    end;
    bank[c].close := close_next[c];
    bank[c].aged_miss := aged_next[c];
  end;
  if row_q.command = ACT then
    bank[row_q.bank].open := true;
    bank[row_q.bank].row := row_q.row;
    bank[row_q.bank].ras := RAS_COUNT;
  elsif row_q.command = PRE then
    bank[row_q.bank].open := false;
    undefine bank[row_q.bank].row;
  end;

  -- owed count and refresh turn follow a REFPB a cycle late
  if row_q.command = REFPB then
    owed := owed - 1;
    for c : bank_t do
      if c != row_q.bank then
        refresh_next := c;
      end;
    end;
  end;
  if refresh_tick then
    owed := owed + 1;
  end;

  -- register this cycle's decisions
  row_q.command := row_command;
  if row_command = NOP then
    undefine row_q.bank;
    undefine row_q.row;
  else
    row_q.bank := row_bank;
    if row_command = ACT then
      row_q.row := act_row;
    else
      undefine row_q.row;
    end;
  end;
  column_q.fire := column < WINDOW;
  if column < WINDOW then
    column_q.write := write_direction;
    column_q.bank := column_bank;
  else
    undefine column_q.write;
    undefine column_q.bank;
  end;
  write_direction := direction_next;
end;

function line_due() : boolean;
begin
  return oldest_unbound() < WINDOW & entry[oldest_unbound()].age >= LINE_LIMIT;
end;

function tick_allowed(refresh_tick : boolean) : boolean;
begin
  return refresh_tick -> (REFRESH & owed <= POSTPONE_LIMIT & !(fill > 0 & oldest_refresh));
end;

ruleset late_line : boolean; refresh_tick : boolean; pre_choice : bank_t do
rule "idle cycle"
  tick_allowed(refresh_tick)
  & (late_line -> oldest_unbound() < WINDOW)
  & (line_due() -> late_line)
==>
var
  unused_row : row_t;
begin
  -- no request, so the row passed is never read
  for x : row_t do
    unused_row := x;
  end;
  cycle(false, pre_choice, unused_row, false, false, late_line, refresh_tick, pre_choice);
end;
end;

ruleset b : bank_t; r : row_t; write : boolean; with_line : boolean;
        late_line : boolean; refresh_tick : boolean; pre_choice : bank_t do
rule "request cycle"
  fill < WINDOW
  & (!with_line | write)
  & tick_allowed(refresh_tick)
  & (late_line -> oldest_unbound() < WINDOW)
  & (line_due() -> late_line)
==>
begin
  cycle(true, b, r, write, with_line, late_line, refresh_tick, pre_choice);
end;
end;

invariant "bounded wait"
  fill > 0 -> oldest_wait < WAIT_LIMIT;

invariant "hit flag matches open row"
  forall i : index_t do
    i < fill ->
      (entry[i].pred -> (entry[i].hit -> bank[entry[i].bank].open & bank[entry[i].bank].row = entry[i].row))
      & (!entry[i].pred -> entry[i].hit = (bank[entry[i].bank].open & bank[entry[i].bank].row = entry[i].row))
  end;
