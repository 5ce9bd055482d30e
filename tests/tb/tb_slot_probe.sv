// Lost-slot probe
`define SQ tb_tridacna_rb.dut.u_ctrl.u_sequencer
`define AD tb_tridacna_rb.dut.u_ctrl.u_admission
`define IG tb_tridacna_rb.dut.u_ingress

// The probe reads the RTL's own signals by name, so it is built only with the RTL and stays out
// of the bench that the sign-off builds on netlists. It is off unless +slot_probe is given.
module tb_slot_probe;

  typedef struct {
    bit valid;
    bit send_bypass;
    bit do_bypass;
    bit do_pop;
    bit commit;
    bit cut_bypass;
    bit fail_bypass;
    bit line_open;
    bit line_start;
    bit line_push;
    bit line_wait;
    bit line_fits;
    bit lag_send;
    int lag;
    bit chains_ready;
    bit track_read;
    bit bypass_active;
    int bypass_class;
    int bypass_seq;
    int bypass_cells;
    bit available;
    bit room_ok;
    int credit;
    int outstanding;
    int buffered;
    int slot_read;
    bit start_open;
    bit new_frame_ok;
    bit pop_sure;
    bit cell_valid;
    bit cell_sop;
    bit cell_eop;
    int cell_class;
    int cell_seq;
    int waiting;
    int idle_class;
    bit reading_active;
    int reading_class;
    int reading_seq;
    int reading_cell;
    bit read_go;
    bit frame_valid;
    int frame_pick;
    int frame_class;
    int frame_seq;
    int frame_cell;
    bit frame_end;
    bit switch_block;
    bit credit_ok;
    bit ahead_mode;
    bit ahead_active;
    bit ahead_done;
    bit suspended_valid;
    int suspended_class;
    int rewind_valid;
    int rewind_apply;
    int kept_valid;
    int kept_class0;
    int kept_class1;
    int kept_take;
    int kept_use;
    int discard_count;
    bit next_valid_q;
    int next_class_q;
    bit select_valid;
    int select_class;
    bit select_resume;
    bit chosen_valid;
    int pick_ok;
    int pick_go;
    int pick_switch;
    int count_go;
    int count_window;
    bit go_known;
    bit go_young;
    bit new_known;
    bit new_young;
    bit new_clash;
    bit cut_legal;
    bit cut_known;
    bit cut_young;
    int express_class;
    int express_seq;
    bit permission;
    bit open_next;
    bit loop_busy;
    bit loop_nack;
    int loop_class;
    bit grant;
    int free_cells;
    bit room;
    bit rooms;
    bit ingress_open;
  } slot_t;

  typedef struct {
    int  slot;
    int  cells;
    int  lag;
    bit  cut;
    bit  ahead_done;
    bit  line_open;
    bit  line_fits;
    bit  new_start;
    int  new_class;
    int  new_seq;
    int  from_class;
    int  from_seq;
    int  bypass_class;
    int  bypass_seq;
  } commit_t;

  bit        enabled = 0;
  slot_t     history [int];
  commit_t   commits [int];
  int        applies [int];
  int        apply_class [int];
  int        apply_waited [int];
  int        apply_kept_by [int];
  int        out_seen = 0;
  int        in_seen = 0;
  int        episode_first = -1;
  int        episode_last = -1;
  string     episode_cause = "";
  int        cause_count [string];
  int        lost_out = 0;
  int        lost_in = 0;
  int        rewind_wait_from [8];
  int        rewind_kept_by [8];

  // sample the sequencer, the admission and the ingress in every cycle
  function automatic slot_t sample_slot();
    slot_t s;
    s.valid = `SQ.slot_command.valid;
    s.send_bypass = `SQ.send_bypass;
    s.do_bypass = `SQ.do_bypass;
    s.do_pop = `SQ.do_pop;
    s.commit = `SQ.commit;
    s.cut_bypass = `SQ.cut_bypass;
    s.fail_bypass = `SQ.fail_bypass;
    s.line_open = `SQ.line_open;
    s.line_start = `SQ.line_start;
    s.line_push = `SQ.line_push;
    s.line_wait = `SQ.line_wait;
    s.line_fits = `SQ.line_fits;
    s.lag_send = `SQ.lag_send;
    s.lag = int'(`SQ.lag);
    s.chains_ready = `SQ.chains_ready;
    s.track_read = `SQ.track_read;
    s.bypass_active = `SQ.bypass_active;
    s.bypass_class = int'(`SQ.bypass_class);
    s.bypass_seq = int'(`SQ.bypass_seq);
    s.bypass_cells = int'(`SQ.bypass_cells);
    s.available = `SQ.available;
    s.room_ok = `SQ.room_ok;
    s.credit = int'(`SQ.credit);
    s.outstanding = int'(`SQ.outstanding);
    s.buffered = int'(`SQ.buffered);
    s.slot_read = int'(`SQ.slot_read);
    s.start_open = `SQ.start_open;
    s.new_frame_ok = `SQ.new_frame_ok;
    s.pop_sure = `SQ.pop_sure;
    s.cell_valid = `SQ.cell_valid;
    s.cell_sop = `SQ.cell_sop;
    s.cell_eop = `SQ.cell_eop;
    s.cell_class = int'(`SQ.cell_class);
    s.cell_seq = int'(`SQ.cell_seq);
    s.waiting = int'(`SQ.waiting);
    s.idle_class = int'(`SQ.idle_class);
    s.reading_active = `SQ.reading_active;
    s.reading_class = int'(`SQ.reading_class);
    s.reading_seq = int'(`SQ.reading_seq);
    s.reading_cell = int'(`SQ.reading_cell);
    s.read_go = `SQ.read_go;
    s.frame_valid = `SQ.frame_valid;
    s.frame_pick = int'(`SQ.frame_pick);
    s.frame_class = int'(`SQ.frame_class);
    s.frame_seq = int'(`SQ.frame_seq);
    s.frame_cell = int'(`SQ.frame_cell);
    s.frame_end = `SQ.frame_end;
    s.switch_block = `SQ.switch_block;
    s.credit_ok = `SQ.credit_ok;
    s.ahead_mode = `SQ.ahead_mode;
    s.ahead_active = `SQ.ahead_active;
    s.ahead_done = `SQ.ahead_done;
    s.suspended_valid = `SQ.suspended_valid;
    s.suspended_class = int'(`SQ.suspended_class);
    s.rewind_valid = int'(`SQ.rewind_valid);
    s.rewind_apply = int'(`SQ.rewind_apply);
    s.kept_valid = int'(`SQ.kept_valid);
    s.kept_class0 = int'(`SQ.kept_class[0]);
    s.kept_class1 = int'(`SQ.kept_class[1]);
    s.kept_take = int'(`SQ.kept_take);
    s.kept_use = int'(`SQ.kept_use);
    s.discard_count = int'(`SQ.discard_count);
    s.next_valid_q = `SQ.next_valid_q;
    s.next_class_q = int'(`SQ.next_class_q);
    s.select_valid = `SQ.select_valid;
    s.select_class = int'(`SQ.select_class);
    s.select_resume = `SQ.select_resume;
    s.chosen_valid = `SQ.chosen_valid;
    s.pick_ok = int'(`SQ.pick_ok);
    s.pick_go = int'(`SQ.pick_go);
    s.pick_switch = int'(`SQ.pick_switch);
    s.count_go = int'(`SQ.pick_source[0].count);
    s.count_window = int'(`SQ.window_source.count);
    s.go_known = `SQ.go_known;
    s.go_young = `SQ.go_young;
    s.new_known = `SQ.new_known;
    s.new_young = `SQ.new_young;
    s.new_clash = `SQ.new_clash;
    s.cut_legal = `SQ.cut_legal;
    s.cut_known = `SQ.cut_known;
    s.cut_young = `SQ.cut_young;
    s.express_class = int'(`SQ.express_class);
    s.express_seq = int'(`SQ.pick_frame[1].seq);
    s.permission = `IG.grant;
    s.open_next = `IG.frame_open_next;
    s.loop_busy = `SQ.loop_busy;
    s.loop_nack = `SQ.loop_nack;
    s.loop_class = int'(`SQ.loop_class);
    s.grant = `AD.grant;
    s.free_cells = int'(`AD.free_cells);
    s.room = `AD.room;
    s.rooms = `AD.rooms;
    s.ingress_open = `IG.frame_open;
    return s;
  endfunction

  function automatic slot_t slot_at(int at);
    slot_t empty;
    if (history.exists(at))
      return history[at];
    return empty;
  endfunction

  // say what the read port did in a cycle, or why it made no read
  function automatic string read_port(int at);
    slot_t s;
    bit    in_hand;
    s = slot_at(at);
    if (s.read_go)
      return $sformatf("read c%0d s%0d cell %0d", s.frame_class, s.frame_seq, s.frame_cell);
    if (!s.chains_ready)
      return "idle, chains not ready";
    if (s.line_wait)
      return "idle, line_wait (no read while the buffer drains ahead of the line)";
    if (!s.credit_ok)
      return $sformatf("idle, credit_ok low (credit %0d)", s.credit);
    if (s.fail_bypass || s.discard_count != 0)
      return "idle, discard";
    if (s.outstanding >= 4 && !s.pop_sure && !s.cut_bypass)
      return "idle, buffer full";
    if (s.commit && s.ahead_done && ((s.rewind_valid >> s.reading_class) & 1))
      return $sformatf("idle, rewind of c%0d pending at the commit", s.reading_class);
    if (s.reading_active && s.cut_legal) begin
      if (!((s.pick_ok >> 1) & 1) && !(s.cut_known || s.cut_young))
        return $sformatf("idle, c%0d s%0d cell %0d held for a cut by express c%0d s%0d, whose length is unknown", s.reading_class,
                         s.reading_seq, s.reading_cell, s.express_class, s.express_seq);
      return $sformatf("idle, c%0d s%0d cell %0d held for a cut by express c%0d s%0d, not ready", s.reading_class,
                       s.reading_seq, s.reading_cell, s.express_class, s.express_seq);
    end
    if (s.reading_active) begin
      in_hand = ((s.pick_switch & 1) ? s.count_go : s.count_window) != 0;
      if (s.ahead_mode && !s.ahead_active)
        return $sformatf("idle, c%0d s%0d on the read track held in ahead_mode", s.reading_class, s.reading_seq);
      if (!in_hand)
        return $sformatf("idle, c%0d s%0d cell %0d not in hand", s.reading_class, s.reading_seq, s.reading_cell);
      if (!(s.go_known || s.go_young))
        return $sformatf("idle, c%0d s%0d length unknown", s.reading_class, s.reading_seq);
      if (s.switch_block)
        return "idle, switch_held";
      return $sformatf("idle, c%0d s%0d cell %0d bank refused", s.reading_class, s.reading_seq, s.reading_cell);
    end
    if (s.waiting == 0 && !(s.loop_busy && s.loop_nack))
      return "idle, nothing waiting";
    if (!s.select_valid)
      return $sformatf("idle, no frame selected (waiting %02h, next %0d/%0d)", s.waiting, s.next_valid_q, s.next_class_q);
    if (!s.chosen_valid)
      return $sformatf("idle, c%0d held by the read-ahead rule", s.select_class);
    in_hand = (((s.pick_switch >> 2) & 1) ? s.count_go : s.count_window) != 0;
    if (!in_hand)
      return $sformatf("idle, chosen c%0d: first cell not in hand", s.select_class);
    if (s.select_resume)
      return $sformatf("idle, resume of c%0d not ready", s.select_class);
    if (!(s.new_known || s.new_young))
      return $sformatf("idle, chosen c%0d: length unknown", s.select_class);
    if (s.new_clash)
      return $sformatf("idle, chosen c%0d held by the acknowledge loop", s.select_class);
    if (s.switch_block)
      return "idle, switch_held";
    return $sformatf("idle, chosen c%0d bank refused", s.select_class);
  endfunction

  // say what the egress decision did in a slot
  function automatic string egress_slot(int at);
    slot_t s;
    s = slot_at(at);
    if (s.do_pop)
      return $sformatf("pop (buffered %0d)", s.buffered);
    if (s.lag_send)
      return $sformatf("line cell at lag %0d", s.lag);
    if (s.send_bypass)
      return $sformatf("bypass c%0d s%0d", s.cell_class, s.cell_seq);
    return "empty";
  endfunction

  function automatic string ingress_cell(slot_t s);
    string text;
    if (!s.cell_valid)
      return "no ingress cell";
    text = $sformatf("ingress c%0d s%0d", s.cell_class, s.cell_seq);
    if (s.cell_sop)
      text = {text, " sop"};
    if (s.cell_eop)
      text = {text, " eop"};
    return text;
  endfunction

  // find the latest rewind applied in the cycles before a slot
  function automatic int rewind_before(int at, int span);
    for (int back = 0; back <= span; back++)
      if (applies.exists(at - back))
        return at - back;
    return -1;
  endfunction

  // find the latest commit to read-ahead cells at or before a slot
  function automatic int commit_before(int at, int span);
    for (int back = 0; back <= span; back++)
      if (commits.exists(at - back))
        return at - back;
    return -1;
  endfunction

  // count the cells that the egress sent from the buffer without a gap from a commit
  function automatic int drained_from(int from);
    int cells;
    cells = 0;
    while (slot_at(from + cells).do_pop)
      cells++;
    return cells;
  endfunction

  // name the cause of an empty egress slot decided in slot at
  function automatic string egress_cause(int at, output string detail);
    slot_t   s;
    commit_t c;
    int      since;
    int      applied;
    int      committed;
    string   track;
    s = slot_at(at);
    track = "bypass";
    if (s.track_read)
      track = "read";
    detail = $sformatf("track %s, lag %0d, credit %0d, outstanding %0d, %s, read for this slot in %0d: %s",
                       track, s.lag, s.credit, s.outstanding, ingress_cell(s), at - 4, read_port(at - 4));
    if (s.valid)
      return "unexplained (a command was made)";
    if (!s.chains_ready)
      return "reset";
    if (s.credit <= 0 || !s.room_ok)
      return "credits";
    if (s.discard_count != 0 || s.fail_bypass)
      return "discard";
    committed = commit_before(at, 6);
    applied = rewind_before(at, 10);
    if (committed >= 0 && (applied < committed)) begin
      c = commits[committed];
      since = at - committed;
      if (c.cut)
        return $sformatf("switch to L = %0d read-ahead cells at a cut of the bypassed frame, k = %0d", drained_from(committed), c.lag);
      if (c.new_start)
        return $sformatf("switch to L = %0d read-ahead cells, new frame at the commit, k = %0d", drained_from(committed), c.lag);
      return $sformatf("switch to L = %0d read-ahead cells, no new frame at the commit, k = %0d", drained_from(committed), c.lag);
    end
    if (applied >= 0) begin
      if (apply_kept_by[applied] >= 0)
        return $sformatf("waiting rewind without a kept slot (held by c%0d and c%0d)", apply_kept_by[applied] / 8, apply_kept_by[applied] % 8);
      if (apply_waited[applied] >= 0)
        return "rewind that waited for a frame's end";
      return "rewind at a frame's end";
    end
    if (s.lag != 0 || s.line_wait)
      return "line";
    if (s.track_read) begin
      for (int back = 4; back <= 9; back++) begin
        slot_t earlier;
        earlier = slot_at(at - back);
        if (earlier.cell_valid && earlier.cell_sop && !earlier.do_bypass && earlier.track_read)
          return $sformatf("read track: new frame c%0d s%0d entered in slot %0d as the frame read from its banks ended",
                           earlier.cell_class, earlier.cell_seq, at - back);
      end
    end
    if (!s.track_read && !s.bypass_active && s.cell_valid && !s.cell_sop)
      return "bank latency (ingress cells behind a frame sent from its banks)";
    if (!s.track_read && !s.bypass_active && s.cell_valid && !s.new_frame_ok)
      return "bank latency (new frame of a class with cells waiting)";
    if (!s.track_read && !s.bypass_active && s.cell_valid && !s.start_open)
      return "bank latency (no bypass while reads are outstanding)";
    if (!s.cell_valid && !s.available)
      return "no ingress cell";
    return "unexplained";
  endfunction

  // name the cause of an ingress slot refused in port cycle at
  // in_ready is registered from the permission that the ingress sees in the cycle before, which
  // the controller decided two cycles earlier.
  function automatic string ingress_cause(int at, output string detail);
    slot_t g;
    slot_t p;
    g = slot_at(at - 2);
    p = slot_at(at - 1);
    detail = $sformatf("permission decision in %0d: permission %0d, free %0d (%0d stored), windows %0d, sop %0d",
                       at - 2, g.grant, g.free_cells, 1020 - g.free_cells, g.rooms, g.cell_valid && g.cell_sop);
    if (p.permission || p.open_next)
      return "unexplained (a permission or an open frame was in hand)";
    if (g.grant)
      return "unexplained (a permission was given)";
    if (!g.rooms)
      return "admission, class window";
    if (!g.room)
      return "admission, fewer than 147 cells free";
    return "unexplained";
  endfunction

  function automatic void count_cause(string cause);
    if (cause_count.exists(cause))
      cause_count[cause]++;
    else
      cause_count[cause] = 1;
  endfunction

  // print the read port and the egress from the commit to the end of an episode
  function automatic void print_episode(int first, int last);
    int      from;
    int      committed;
    commit_t c;
    from = first - 5;
    committed = commit_before(first, 8);
    $display("SLOT episode slots %0d to %0d (ports %0d to %0d), %s", first, last, first + 5, last + 5, episode_cause);
    if (committed >= 0) begin
      c = commits[committed];
      from = committed - 1;
      $display("SLOT   commit in slot %0d: %0d cells in hand from c%0d s%0d after bypassed c%0d s%0d (%0d cells), k = %0d, ahead_done %0d, line_fits %0d, line_open %0d, %s",
               committed, c.cells, c.from_class, c.from_seq, c.bypass_class, c.bypass_seq, slot_at(committed).bypass_cells, c.lag,
               c.ahead_done, c.line_fits, c.line_open, c.new_start ? $sformatf("new frame c%0d s%0d", c.new_class, c.new_seq) : "no new frame");
    end
    for (int at = from; at <= last + 2; at++)
      $display("SLOT   %0d: egress %s; %s; read port %s", at, egress_slot(at), ingress_cell(slot_at(at)), read_port(at));
  endfunction

  initial begin
    enabled = $test$plusargs("slot_probe");
    for (int index = 0; index < 8; index++) begin
      rewind_wait_from[index] = -1;
      rewind_kept_by[index] = -1;
    end
  end

  // sample after the testbench, which fills its lists of lost slots at 75% of the cycle
  function automatic void print_summary();
    $display("SLOT summary: %0d egress and %0d ingress slots lost", lost_out, lost_in);
    foreach (cause_count[cause])
      $display("SLOT cause %4d  %s", cause_count[cause], cause);
  endfunction

  initial begin : sampler
    bit     measured;
    bit     measuring;
    int     now;
    int     slot;
    string  cause;
    string  detail;
    slot_t  s;
    wait (enabled);
    forever begin
      @(posedge tb_tridacna_rb.clk);
      #(tb_tridacna_rb.period_ns * 0.8);
      now = tb_tridacna_rb.cycle;
      s = sample_slot();
      history[now] = s;
      measuring = tb_tridacna_rb.rate_on || tb_tridacna_rb.measure_on;

      // follow commits to read-ahead cells
      if (s.commit) begin
        commit_t c;
        c.slot = now;
        c.cells = s.outstanding;
        c.lag = slot_at(now - 1).lag_send ? slot_at(now - 1).lag : 0;
        c.cut = s.cut_bypass;
        c.ahead_done = s.ahead_done;
        c.line_open = s.line_open;
        c.line_fits = s.line_fits;
        c.new_start = 0;
        for (int back = c.lag; back >= 0; back--) begin
          slot_t earlier;
          earlier = slot_at(now - back);
          if (earlier.cell_valid && earlier.cell_sop && !earlier.do_bypass) begin
            c.new_start = 1;
            c.new_class = earlier.cell_class;
            c.new_seq = earlier.cell_seq;
          end
        end
        c.from_class = s.reading_class;
        c.from_seq = s.reading_seq;
        c.bypass_class = s.bypass_class;
        c.bypass_seq = s.bypass_seq;
        commits[now] = c;
      end

      // follow waiting rewinds and the kept slots of their lengths
      for (int index = 0; index < 8; index++) begin
        if (((s.rewind_valid >> index) & 1) && rewind_wait_from[index] < 0) begin
          rewind_wait_from[index] = now;
          rewind_kept_by[index] = (s.kept_valid == 3 && s.kept_class0 != index && s.kept_class1 != index) ? 8 * s.kept_class0 + s.kept_class1 : -1;
        end
        if ((s.rewind_apply >> index) & 1) begin
          applies[now] = index;
          apply_waited[now] = rewind_wait_from[index];
          apply_kept_by[now] = rewind_kept_by[index];
          $display("SLOT rewind of c%0d applied in slot %0d%s%s", index, now,
                   rewind_wait_from[index] >= 0 ? $sformatf(" after waiting from %0d", rewind_wait_from[index]) : "",
                   rewind_kept_by[index] >= 0 ? $sformatf(", kept slots held by c%0d and c%0d", rewind_kept_by[index] / 8, rewind_kept_by[index] % 8)
                                              : (((s.kept_use >> index) & 1) ? ", lengths from a kept slot" : ""));
        end
        if (!((s.rewind_valid >> index) & 1) && !((s.rewind_apply >> index) & 1) && rewind_wait_from[index] >= 0
            && !((slot_at(now - 1).rewind_apply >> index) & 1)) begin
          rewind_wait_from[index] = -1;
          rewind_kept_by[index] = -1;
        end
      end

      // an empty egress slot in a measured window, decided five cycles before the port
      if (tb_tridacna_rb.lost_out_at.size() > out_seen) begin
        out_seen = tb_tridacna_rb.lost_out_at.size();
        slot = tb_tridacna_rb.lost_out_at[out_seen - 1] - 5;
        cause = egress_cause(slot, detail);
        $display("SLOT lost egress, port cycle %0d, slot %0d: %s; %s", slot + 5, slot, cause, detail);
        count_cause({"egress: ", cause});
        lost_out++;
        if (episode_first < 0) begin
          episode_first = slot;
          episode_cause = cause;
        end
        episode_last = slot;
      end else if (episode_first >= 0 && now - 5 > episode_last + 2) begin
        print_episode(episode_first, episode_last);
        episode_first = -1;
      end

      // a refused ingress slot in a measured window
      if (tb_tridacna_rb.lost_in_at.size() > in_seen) begin
        in_seen = tb_tridacna_rb.lost_in_at.size();
        cause = ingress_cause(tb_tridacna_rb.lost_in_at[in_seen - 1], detail);
        $display("SLOT lost ingress, cycle %0d: %s; %s", tb_tridacna_rb.lost_in_at[in_seen - 1], cause, detail);
        count_cause({"ingress: ", cause});
        lost_in++;
      end

      // total the causes whenever a window closes, once its last slots are judged
      if (!measuring && measured && episode_first >= 0) begin
        print_episode(episode_first, episode_last);
        episode_first = -1;
      end
      if (!measuring && measured)
        print_summary();
      measured = measuring;
    end
  end

endmodule

bind tb_tridacna_rb tb_slot_probe slot_probe ();
