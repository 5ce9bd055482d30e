// Tridacna-RB port-level reference model
package tridacna_model_pkg;

  // sizes and bounds from the interface specification
  localparam int CLASS_COUNT       = 8;
  localparam int CELL_BYTES        = 64;
  localparam int MAX_FRAME_CELLS   = 144;
  localparam int HANDOUT_CELLS     = 1020;
  localparam int CLASS_WINDOW      = 128;
  localparam int FIRST_LATENCY     = 6;
  localparam int CREDIT_TO_OUT     = 7;
  localparam int REPLAY_LATENCY    = 13;
  // Cells that enter from a NACK's loop cycle on (3 cycles after the NACK) wait behind the
  // replay, so the egress may stand idle between the last cell sent straight through and the
  // replay's first cell.
  localparam int REPLAY_SWITCH_IDLE = REPLAY_LATENCY - FIRST_LATENCY - 3;
  localparam int OUT_RESET_RISE    = 2;
  localparam int CHAIN_BUILD_MAX   = 300;
  localparam int CONFIG_SETTLE     = 8;
  localparam int AXI_RESET_SETTLE  = 12;
  localparam int MIN_CUT_REMAINDER = 60;
  localparam int MIN_CUT_FRAME     = 124;
  localparam int CREDITS_RESET     = 16;

  // INJECT selects code bit BIT of word WORD, data bits 0 to 63 and then check bits 0 to 7,
  // and a double-bit error also inverts the next code bit up, from check bit 7 round to data
  // bit 0. A BIT of 72 or more selects no bit.
  localparam int CODE_BITS = 72;

  // A same-class ACK/NACK this close to the previous one may find it still waiting.
  localparam int REPLACE_GAP       = 16;

  // An ACK/NACK older than this must show at the class's next frame start.
  localparam int EVENT_DEADLINE    = 300;

  // A read chosen in cycle m - 4 leaves in cycle m + 5, and a replay's first read is chosen
  // 4 cycles after its NACK at the earliest. An ACK takes effect in its loop cycle, 3 cycles
  // after it arrives and up to 3 more while its lookup is held. Up to 4 cells read ahead
  // behind a bypassed frame may leave later than 9 cycles after their read.
  localparam int READ_TO_OUT       = 9;
  localparam int REPLAY_FIRST_READ = REPLAY_LATENCY - READ_TO_OUT;
  localparam int ACK_APPLY_MAX     = 6;
  localparam int READ_AHEAD_CELLS  = 4;

  localparam int STALL_LIMIT       = 400;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CREDITS     = 12'h004;
  localparam logic [11:0] REG_EXPRESS     = 12'h008;
  localparam logic [11:0] REG_FRAG_SIZE   = 12'h00C;
  localparam logic [11:0] REG_INJECT      = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_ECC_SINGLE  = 12'h018;
  localparam logic [11:0] REG_ECC_DOUBLE  = 12'h01C;
  localparam logic [11:0] REG_ACK_DROPPED = 12'h020;
  localparam logic [11:0] REG_FREE_CELLS  = 12'h024;
  localparam logic [11:0] REG_LINK_PARITY = 12'h028;
  localparam int          LINK_PARITY_MAX = 65535;

  localparam logic [31:0] ID_VALUE    = 32'h54524230;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  KIND_ACK    = 2'b01;
  localparam logic [1:0]  KIND_NACK   = 2'b10;

  // cell contents of frame uid, cell index
  function automatic logic [511:0] cell_data(int unsigned uid, int unsigned index);
    logic [31:0]  x;
    logic [511:0] d;
    x = (uid * 32'h9E3779B9) ^ (index * 32'h85EBCA6B) ^ 32'h6A09E667;
    if (x == 0)
      x = 32'h1;
    for (int w = 0; w < 16; w++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      d[32*w +: 32] = x;
    end
    return d;
  endfunction

  // data bits of a cell that an injected error inverts in the bank
  function automatic logic [511:0] injected_data_bits(int word, int code_bit, bit double_error);
    logic [511:0] flip;
    int           second;
    flip = '0;
    if (code_bit >= CODE_BITS)
      return flip;
    if (code_bit < 64)
      flip[64 * word + code_bit] = 1'b1;
    second = (code_bit + 1) % CODE_BITS;
    if (double_error && second < 64)
      flip[64 * word + second] = 1'b1;
    return flip;
  endfunction

  function automatic logic [511:0] byte_mask(int valid_bytes);
    logic [511:0] m;
    m = '0;
    for (int b = 0; b < CELL_BYTES; b++)
      if (b < valid_bytes)
        m[8*b +: 8] = 8'hFF;
    return m;
  endfunction

  // (a - b) modulo 2^16
  function automatic int seq_offset(logic [15:0] a, logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return int'(d);
  endfunction

  function automatic int clamp_credits(int value);
    if (value < 8)
      return 8;
    if (value > 32)
      return 32;
    return value;
  endfunction

  function automatic int frame_key(int cls, logic [15:0] seq);
    return cls * 65536 + int'(seq);
  endfunction

  function automatic logic [31:0] ack_word(logic [1:0] kind, int cls, logic [15:0] seq);
    logic [31:0] w;
    w = '0;
    w[31:30] = kind;
    w[18:16] = cls[2:0];
    w[15:0]  = seq;
    return w;
  endfunction

  // One frame as the source offers it
  class rb_frame;
    int unsigned uid;
    int          cls;
    int          length;
    int          cells;
    int          last_bytes;
    logic [15:0] seq;
    bit          taken;
    int          cells_taken;
    int          cells_left;
    bit          left_before;
    int          first_sop_cycle;
    int          last_eop_cycle;
    longint      cum_before;
    int          inject[];
    logic [511:0] flip[];

    function new(int unsigned uid, int cls, int length);
      this.uid = uid;
      this.cls = cls;
      this.length = length;
      cells = (length + CELL_BYTES - 1) / CELL_BYTES;
      last_bytes = length % CELL_BYTES;
      seq = '0;
      taken = 0;
      cells_taken = 0;
      cells_left = 0;
      left_before = 0;
      first_sop_cycle = -1;
      last_eop_cycle = -1;
      cum_before = 0;
      inject = new[cells];
      flip = new[cells];
      foreach (inject[i]) begin
        inject[i] = 0;
        flip[i] = '0;
      end
    endfunction

    function logic [511:0] data(int index);
      logic [511:0] d;
      d = cell_data(uid, index);
      if (index == cells - 1 && last_bytes != 0)
        d = d & byte_mask(last_bytes);
      return d;
    endfunction

    function logic [511:0] valid_mask(int index);
      if (index == cells - 1 && last_bytes != 0)
        return byte_mask(last_bytes);
      return '1;
    endfunction

    function string name();
      return $sformatf("class %0d seq %0d (frame #%0d, %0d bytes, %0d cells)", cls, seq, uid, length, cells);
    endfunction
  endclass

  // An accepted ACK/NACK that may not have reached its class yet
  class rb_event;
    bit          nack;
    logic [15:0] seq;
    int          cycle;
    bit          optional;
    rb_event     follows;
    int          starts_held;
    longint      replay_base;
  endclass

  // A frame on the egress, or cut and waiting
  class rb_transmission;
    rb_frame frame;
    int      next_index;
    bit      replay;
    bit      preempt;
    bit      frag_options[4];
    int      frag_count;
    int      frag_cells;
    int      start_cycle;
  endclass

  class rb_prediction;
    int      cycle;
    rb_frame frame;
    int      index;
  endclass

  class rb_latency_check;
    int          start_cycle;
    int          deadline;
    int          cls;
    logic [15:0] seq;
    bit          replay;
    bit          valid;
    bit          done;
    string       what;
  endclass

  class rb_sop_record;
    int          cycle;
    int          cls;
    logic [15:0] seq;
    bit          replay;
    bit          preempt;
    bit          resume;
  endclass

  class rb_cut_record;
    int          cycle;
    int          cls;
    logic [15:0] seq;
    int          index;
    int          frag_count;
  endclass

  // A register field that the core follows some cycles after it changes
  class rb_setting;
    int base_value;
    int value_now;
    int change_cycle[$];
    int change_value[$];
    int change_settle[$];

    function new(int value);
      base_value = value;
      value_now = value;
    endfunction

    function void set(int cycle, int value, int settle);
      while (change_cycle.size() > 0 && change_cycle[0] + change_settle[0] + 2000 < cycle) begin
        base_value = change_value[0];
        void'(change_cycle.pop_front());
        void'(change_value.pop_front());
        void'(change_settle.pop_front());
      end
      change_cycle.push_back(cycle);
      change_value.push_back(value);
      change_settle.push_back(settle);
      value_now = value;
    endfunction

    function void reset_to(int value);
      base_value = value;
      value_now = value;
      change_cycle.delete();
      change_value.delete();
      change_settle.delete();
    endfunction

    // Collect the values that the core may apply in a cycle.
    function void allowed(int cycle, ref int values[$]);
      int settled;
      values.delete();
      settled = base_value;
      foreach (change_cycle[i]) begin
        if (change_cycle[i] + change_settle[i] <= cycle)
          settled = change_value[i];
        else if (change_cycle[i] <= cycle)
          values.push_back(change_value[i]);
      end
      values.push_back(settled);
    endfunction
  endclass

  // The block as seen at its ports
  class rb_model;
    int     cycle;
    int     errors;
    int     error_limit;
    bit     checks_on;
    bit     strict_order;
    bit     trace;

    // configuration mirror
    rb_setting express;
    rb_setting frag_size;
    int     credits_reg;
    int     inject_kind;
    int     inject_word;
    int     inject_bit;

    // LINK_PARITY: the injection is 0, 1, or 2 once an append may have taken it
    int     link_inject;
    bit     link_error;
    longint link_errors;

    // resets
    bit     core_reset;
    bit     core_down;
    bit     state_cleared;
    bit     axi_reset;
    bit     out_reset_prev;
    bit     ready;
    bit     late_reported;
    int     rst_fall_cycle;
    int     rst_rise_cycle;
    int     out_reset_fall_cycle;
    int     ignored_events;

    // credits
    int     capacity;
    longint outs;
    longint returns;
    longint returns_hist[8];

    // classes
    // The shown view holds what the egress has shown of a class. The arrived view also
    // applies every ACK/NACK that has arrived, which the block may not have acted on yet.
    logic [15:0] next_seq[CLASS_COUNT];
    logic [15:0] sent_limit[CLASS_COUNT];
    logic [15:0] shown_ack[CLASS_COUNT];
    logic [15:0] shown_send[CLASS_COUNT];
    logic [15:0] arrived_ack[CLASS_COUNT];
    logic [15:0] arrived_send[CLASS_COUNT];
    rb_event     pending[CLASS_COUNT][$];
    rb_event     last_event[CLASS_COUNT];
    bit          last_valid[CLASS_COUNT];
    int          last_cycle[CLASS_COUNT];
    logic [15:0] last_seq[CLASS_COUNT];
    longint      cells_total[CLASS_COUNT];
    longint      class_cells_out[CLASS_COUNT];
    rb_frame     frames[int];
    int unsigned uid_count;

    // ingress
    rb_frame ingress_open;
    rb_frame last_take_frame;
    int      last_take_index;
    int      last_take_cycle;
    longint  cells_in;
    longint  unsent_first;
    rb_prediction predicted[$];

    // egress
    rb_transmission active;
    rb_transmission suspended;
    int      replay_run;
    bit      expect_express_sop;
    int      last_out_cycle;
    longint  cells_out;
    bit      stall_reported;
    int      stall_cycles;
    rb_frame finished[$];

    // counters
    longint dropped_min;
    longint dropped_max;
    longint ecc_single_min;
    longint ecc_single_max;
    longint ecc_double_seen;

    // latency and logs
    rb_latency_check latency_checks[$];
    int first_bound_checks;
    int replay_bound_checks;
    rb_sop_record sop_log[$];
    rb_cut_record cut_log[$];

    function new();
      errors = 0;
      error_limit = 25;
      checks_on = 0;
      strict_order = 0;
      trace = 0;
      express = new(0);
      frag_size = new(0);
      credits_reg = CREDITS_RESET;
      link_inject = 0;
      link_error = 0;
      link_errors = 0;
      inject_kind = 0;
      inject_word = 0;
      inject_bit = 0;
      core_reset = 1;
      core_down = 1;
      state_cleared = 1;
      axi_reset = 1;
      out_reset_prev = 1;
      ready = 0;
      late_reported = 0;
      rst_fall_cycle = 0;
      rst_rise_cycle = 0;
      out_reset_fall_cycle = 0;
      ignored_events = 0;
      uid_count = 0;
      first_bound_checks = 0;
      replay_bound_checks = 0;
      cells_in = 0;
      cells_out = 0;
      clear_core();
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function rb_frame new_frame(int cls, int length);
      rb_frame f;
      uid_count++;
      f = new(uid_count, cls, length);
      return f;
    endfunction

    // Drop everything that the core holds.
    function void clear_core();
      foreach (next_seq[c]) begin
        next_seq[c] = '0;
        sent_limit[c] = '0;
        shown_ack[c] = '0;
        shown_send[c] = '0;
        arrived_ack[c] = '0;
        arrived_send[c] = '0;
        pending[c].delete();
        last_event[c] = null;
        last_valid[c] = 0;
        last_cycle[c] = 0;
        last_seq[c] = '0;
        cells_total[c] = 0;
        class_cells_out[c] = 0;
      end
      frames.delete();
      ingress_open = null;
      last_take_frame = null;
      last_take_index = 0;
      last_take_cycle = -100;
      unsent_first = 0;
      predicted.delete();
      active = null;
      suspended = null;
      replay_run = -1;
      expect_express_sop = 0;
      last_out_cycle = cycle;
      stall_reported = 0;
      stall_cycles = 0;
      dropped_min = 0;
      dropped_max = 0;
      ecc_single_min = 0;
      ecc_single_max = 0;
      ecc_double_seen = 0;
      link_error = 0;
      link_errors = 0;
      latency_checks.delete();
      capacity = 0;
      outs = 0;
      returns = 0;
      foreach (returns_hist[i])
        returns_hist[i] = 0;
    endfunction

    // ---------------------------------------------------------------
    // Resets and out_reset
    // ---------------------------------------------------------------

    function void observe_resets(bit rst_n_pin, bit aresetn_pin, logic out_reset_pin);
      bit out_reset_high;

      // follow the core reset pin
      if (!rst_n_pin && !core_reset) begin
        if (trace)
          $display("cycle %0d: rst_n falls", cycle);
        core_reset = 1;
        core_down = 1;
        state_cleared = 0;
        rst_fall_cycle = cycle;
        predicted.delete();
        latency_checks.delete();
      end
      if (rst_n_pin && core_reset) begin
        core_reset = 0;
        rst_rise_cycle = cycle;
        late_reported = 0;
      end

      // follow the AXI reset pin
      if (!aresetn_pin && !axi_reset) begin
        axi_reset = 1;
        express.set(cycle, 0, AXI_RESET_SETTLE);
        frag_size.set(cycle, 0, AXI_RESET_SETTLE);
        credits_reg = CREDITS_RESET;
        link_inject = 0;
        inject_kind = 0;
        inject_word = 0;
        inject_bit = 0;
      end
      if (aresetn_pin)
        axi_reset = 0;

      if (!checks_on) begin
        out_reset_prev = (out_reset_pin === 1'b1);
        return;
      end
      if ($isunknown(out_reset_pin)) begin
        fail("out_reset is unknown");
        return;
      end
      out_reset_high = (out_reset_pin === 1'b1);

      // clear the core once out_reset has risen
      if (core_down && !state_cleared) begin
        if (out_reset_high || cycle >= rst_fall_cycle + OUT_RESET_RISE) begin
          if (!out_reset_high)
            fail($sformatf("out_reset did not rise within %0d cycles of rst_n falling in cycle %0d", OUT_RESET_RISE, rst_fall_cycle));
          clear_core();
          state_cleared = 1;
          ready = 0;
        end
      end

      if (out_reset_high && !out_reset_prev && !core_down)
        fail("out_reset rose without a core reset");

      // load credits when out_reset falls
      if (!out_reset_high && out_reset_prev && state_cleared) begin
        if (core_reset)
          fail("out_reset fell while rst_n is low");
        if (cycle - rst_rise_cycle > CHAIN_BUILD_MAX + 1)
          fail($sformatf("out_reset fell %0d cycles after rst_n rose, more than %0d", cycle - rst_rise_cycle, CHAIN_BUILD_MAX));
        capacity = clamp_credits(credits_reg);
        outs = 0;
        returns = 0;
        foreach (returns_hist[i])
          returns_hist[i] = 0;
        core_down = 0;
        ready = 1;
        out_reset_fall_cycle = cycle;
        last_out_cycle = cycle;
        $display("cycle %0d: core ready, %0d credits", cycle, capacity);
      end
      if (out_reset_high && !core_reset && core_down && !late_reported && cycle > rst_rise_cycle + CHAIN_BUILD_MAX + 1) begin
        fail($sformatf("out_reset still high %0d cycles after rst_n rose", CHAIN_BUILD_MAX));
        late_reported = 1;
      end
      out_reset_prev = out_reset_high;
    endfunction

    // ---------------------------------------------------------------
    // Class state
    // ---------------------------------------------------------------

    function void apply_event(ref logic [15:0] ack, ref logic [15:0] send, input rb_event e);
      if (e.nack) begin
        ack = e.seq;
        send = e.seq;
      end
      else begin
        if (seq_offset(send, ack) <= seq_offset(e.seq, ack))
          send = e.seq + 1;
        ack = e.seq + 1;
      end
    endfunction

    function void recompute_view(int c);
      logic [15:0] ack;
      logic [15:0] send;
      ack = shown_ack[c];
      send = shown_send[c];
      for (int i = 0; i < pending[c].size(); i++)
        apply_event(ack, send, pending[c][i]);
      arrived_ack[c] = ack;
      arrived_send[c] = send;
    endfunction

    // Free the frames below a new oldest sequence number.
    function void release_frames(int c, logic [15:0] from_seq, logic [15:0] to_seq);
      logic [15:0] s;
      s = from_seq;
      while (s != to_seq) begin
        if (frames.exists(frame_key(c, s)))
          frames.delete(frame_key(c, s));
        s = s + 1;
      end
    endfunction

    // Apply the first count pending events of a class to its committed view.
    function void commit_events(int c, int count);
      logic [15:0] ack;
      logic [15:0] send;
      ack = shown_ack[c];
      send = shown_send[c];
      for (int i = 0; i < count; i++) begin
        apply_event(ack, send, pending[c][0]);
        void'(pending[c].pop_front());
      end
      release_frames(c, shown_ack[c], ack);
      shown_ack[c] = ack;
      shown_send[c] = send;
    endfunction

    // Commit leading events that leave the send position where it is. The newest one
    // stays while a newer ACK/NACK could still replace it.
    function void settle_events(int c);
      logic [15:0] ack;
      logic [15:0] send;
      bit          newest;
      while (pending[c].size() > 0) begin
        // drop an optional event that no frame start has shown
        if (pending[c][0].optional && pending[c][0].cycle + EVENT_DEADLINE < cycle) begin
          drop_event(c, 0);
          continue;
        end
        newest = (pending[c][0] == last_event[c]);
        if (newest && pending[c][0].cycle + REPLACE_GAP >= cycle)
          break;
        if (holds_chosen_frames(c) && pending[c][0].cycle + EVENT_DEADLINE >= cycle)
          break;
        ack = shown_ack[c];
        send = shown_send[c];
        apply_event(ack, send, pending[c][0]);
        if (send != shown_send[c])
          break;
        commit_events(c, 1);
      end
      recompute_view(c);
    endfunction

    // Commit every pending event, as at the end of a run.
    function void settle_all();
      foreach (pending[c]) begin
        commit_events(c, pending[c].size());
        recompute_view(c);
      end
    endfunction

    function longint held_cells(int c, logic [15:0] ack);
      if (ack == next_seq[c])
        return 0;
      if (!frames.exists(frame_key(c, ack)))
        return 0;
      return cells_total[c] - frames[frame_key(c, ack)].cum_before;
    endfunction

    // Cells held when every ACK that has arrived is applied
    function longint stored_upper();
      longint total;
      total = 0;
      foreach (arrived_ack[c])
        total += held_cells(c, arrived_ack[c]);
      return total;
    endfunction

    function int held_frames(int c);
      return seq_offset(next_seq[c], arrived_ack[c]);
    endfunction

    function bit class_has_work(int c);
      return arrived_send[c] != next_seq[c];
    endfunction

    function bit class_replaying(int c);
      if (arrived_send[c] == next_seq[c])
        return 0;
      if (!frames.exists(frame_key(c, arrived_send[c])))
        return 0;
      return frames[frame_key(c, arrived_send[c])].left_before;
    endfunction

    function bit express_now(int c);
      return express.value_now[c];
    endfunction

    // Nothing waits, nothing is on the egress and nothing is in flight.
    function bit egress_idle();
      if (active != null || suspended != null)
        return 0;
      if (predicted.size() != 0 || unsent_first != 0)
        return 0;
      foreach (arrived_send[c])
        if (class_has_work(c))
          return 0;
      return 1;
    endfunction

    // Credits that a cell taken in this cycle can spend in the next, when it is committed.
    function int credit_estimate();
      return capacity + int'(returns_until(cycle - 1) - outs) - predicted.size();
    endfunction

    function longint returns_until(int at_cycle);
      if (at_cycle < out_reset_fall_cycle || at_cycle < 0)
        return 0;
      return returns_hist[at_cycle % 8];
    endfunction

    // ---------------------------------------------------------------
    // Ingress
    // ---------------------------------------------------------------

    function void check_in_ready(logic in_ready);
      longint free_upper;
      bit     in_frame;

      // Test handles into a bit first: Verilator 5.046 gets a null test inside && wrong.
      in_frame = (ingress_open != null);
      if (!checks_on)
        return;
      if ($isunknown(in_ready)) begin
        fail("in_ready is unknown");
        return;
      end
      if (core_reset && in_ready)
        fail("in_ready is high while rst_n is low");
      if ((core_down || out_reset_prev) && in_ready)
        fail("in_ready is high while out_reset is high");
      if (!core_reset && !core_down && in_frame && !in_ready)
        fail($sformatf("in_ready fell inside %s", ingress_open.name()));
      if (in_ready && !in_frame && !core_down) begin
        free_upper = HANDOUT_CELLS - stored_upper();
        if (free_upper < MAX_FRAME_CELLS)
          fail($sformatf("in_ready is high before a frame with at most %0d cells free", free_upper));
        foreach (next_seq[c])
          if (held_frames(c) >= CLASS_WINDOW)
            fail($sformatf("in_ready is high before a frame with class %0d holding %0d frames", c, held_frames(c)));
      end
    endfunction

    // A first-transmission cell leaves after exactly 6 cycles when nothing else waits.
    function bit bypass_regime();
      if (core_down || !ready)
        return 0;
      if (suspended != null)
        return 0;
      if (active != null)
        if (active.replay)
          return 0;
      if (unsent_first != predicted.size())
        return 0;
      foreach (arrived_send[c])
        if (class_replaying(c))
          return 0;
      if (credit_estimate() < 1)
        return 0;
      return 1;
    endfunction

    function void ingress_take(rb_frame f, int index);
      rb_prediction p;
      bit           bypass;
      int           c;
      c = f.cls;
      if (index == 0) begin
        if (ingress_open != null)
          fail("testbench: first cell of a frame offered inside another frame");
        f.seq = next_seq[c];
        next_seq[c] = next_seq[c] + 1;
        f.taken = 1;
        f.cum_before = cells_total[c];
        frames[frame_key(c, f.seq)] = f;
        ingress_open = f;
        recompute_view(c);
      end
      else if (ingress_open != f) begin
        fail("testbench: cell offered outside its frame");
      end
      bypass = bypass_regime();
      if (trace && bypass)
        $display("cycle %0d: in cell %0d of %s, due in 6 cycles", cycle, index, f.name());
      else if (trace)
        $display("cycle %0d: in cell %0d of %s", cycle, index, f.name());
      cells_total[c]++;
      f.cells_taken++;
      unsent_first++;
      cells_in++;
      last_take_frame = f;
      last_take_index = index;
      last_take_cycle = cycle;
      if (inject_kind != 0)
        arm_inject(f, index);
      if (link_inject == 1)
        link_inject = 2;

      if (bypass) begin
        p = new;
        p.cycle = cycle + FIRST_LATENCY;
        p.frame = f;
        p.index = index;
        predicted.push_back(p);
      end

      // a cell entering near a NACK may take the egress first
      foreach (latency_checks[i])
        if (latency_checks[i].replay && latency_checks[i].what == "idle" && cycle <= latency_checks[i].start_cycle + 3)
          latency_checks[i].valid = 0;

      if (index == f.cells - 1)
        ingress_open = null;
    endfunction

    // Store the error of the INJECT register in a cell.
    function void arm_inject(rb_frame f, int index);
      if (inject_bit < CODE_BITS)
        f.inject[index] = (inject_kind == 1) ? 1 : 2;
      else
        f.inject[index] = 0;
      f.flip[index] = injected_data_bits(inject_word, inject_bit, inject_kind != 1);
      inject_kind = 0;
      $display("cycle %0d: cell %0d of %s stored with injected error %0d at word %0d bit %0d", cycle, index, f.name(),
               f.inject[index], inject_word, inject_bit);
    endfunction

    // INJECT as it reads back
    function logic [31:0] inject_value();
      logic [31:0] value;
      value = '0;
      value[1:0] = 2'(inject_kind);
      value[10:8] = 3'(inject_word);
      value[22:16] = 7'(inject_bit);
      return value;
    endfunction

    // ---------------------------------------------------------------
    // Credits
    // ---------------------------------------------------------------

    function void credit(bit out_credit, logic out_reset_pin);
      if (ready && !core_reset && out_reset_pin === 1'b0 && out_credit) begin
        returns++;
        if (trace)
          $display("cycle %0d: credit %0d returned", cycle, returns);
      end
    endfunction

    // ---------------------------------------------------------------
    // ACK and NACK
    // ---------------------------------------------------------------

    // View of a class without its newest pending event
    function void view_without_last(int c, output logic [15:0] ack, output logic [15:0] send);
      ack = shown_ack[c];
      send = shown_send[c];
      for (int i = 0; i + 1 < pending[c].size(); i++)
        apply_event(ack, send, pending[c][i]);
    endfunction

    function void ack_event(logic [31:0] word);
      logic [1:0]  kind;
      int          c;
      logic [15:0] s;
      bit          nack;
      bit          accepted;
      bit          alone;
      bit          close;
      bit          replaces;
      bit          has_previous;
      bit          previous_waits;
      bit          supersede;
      int          gap;
      int          later;
      int          inorder_delta;
      int          alternative_delta;
      bit          idle_before;
      logic [15:0] inorder_ack;
      logic [15:0] inorder_send;
      logic [15:0] other_ack;
      logic [15:0] other_send;
      rb_event     e;
      rb_event     previous;
      rb_latency_check check;

      if (!checks_on)
        return;
      if (core_down || core_reset || out_reset_prev) begin
        ignored_events++;
        return;
      end
      kind = word[31:30];
      c = int'(word[18:16]);
      s = word[15:0];
      if (trace)
        $display("cycle %0d: %s class %0d seq %0d", cycle, kind == KIND_ACK ? "ACK" : kind == KIND_NACK ? "NACK" : "unknown", c, s);
      if (kind != KIND_ACK && kind != KIND_NACK) begin
        dropped_min++;
        dropped_max++;
        return;
      end
      nack = (kind == KIND_NACK);
      idle_before = egress_idle();
      gap = last_valid[c] ? cycle - last_cycle[c] : 1000000;
      close = (gap <= REPLACE_GAP);
      later = seq_offset(s, last_seq[c]);
      replaces = (later != 0 && later < 32768) || (later == 0 && !nack);
      e = new;
      e.nack = nack;
      e.seq = s;
      e.cycle = cycle;
      e.optional = 0;
      e.follows = null;
      e.starts_held = 0;
      e.replay_base = 0;

      // find whether the previous one of the class may still wait
      previous = last_event[c];
      has_previous = (previous != null);
      previous_waits = 0;
      if (close && has_previous && pending[c].size() > 0)
        previous_waits = (pending[c][$] == previous);

      // outcome in order of arrival
      accepted = window_accepts(c, s, nack);
      inorder_ack = arrived_ack[c];
      inorder_send = arrived_send[c];
      if (accepted)
        apply_event(inorder_ack, inorder_send, e);
      inorder_delta = accepted ? 0 : 1;
      alternative_delta = inorder_delta;
      supersede = 0;

      // outcome when it meets the previous one still waiting
      if (close) begin
        other_ack = arrived_ack[c];
        other_send = arrived_send[c];
        if (replaces) begin
          if (previous_waits)
            view_without_last(c, other_ack, other_send);
          alone = window_accepts_from(c, s, nack, other_ack);
          if (alone)
            apply_event(other_ack, other_send, e);
          alternative_delta = (previous_waits ? 1 : 0) + (alone ? 0 : 1);
        end
        else begin
          alternative_delta = 1;
        end
        if (other_ack != inorder_ack || other_send != inorder_send) begin
          if (replaces && previous_waits && previous.nack && !nack && accepted && alone)
            supersede = 1;
          else
            fail($sformatf("testbench: class %0d %s %0d cycles after the previous one has two outcomes", c, nack ? "NACK" : "ACK", gap));
        end
      end
      dropped_min += (inorder_delta < alternative_delta) ? inorder_delta : alternative_delta;
      dropped_max += (inorder_delta > alternative_delta) ? inorder_delta : alternative_delta;

      last_valid[c] = 1;
      last_cycle[c] = cycle;
      last_seq[c] = s;
      last_event[c] = null;
      if (!accepted)
        return;

      // An ACK close behind a NACK is applied after it, or replaces it while it waits. The
      // NACK stays as optional, and the ACK lets the frames already chosen go first.
      if (supersede) begin
        previous.optional = 1;
        e.follows = previous;
        foreach (latency_checks[i])
          if (latency_checks[i].cls == c && latency_checks[i].start_cycle == previous.cycle)
            latency_checks[i].valid = 0;
      end

      // keep a repeated NACK behind a waiting one, since it restarts the class again once
      // the first has been applied
      if (arrived_ack[c] == inorder_ack && arrived_send[c] == inorder_send && nack) begin
        if (!(previous_waits && previous.nack && previous.seq == s))
          return;
        e.optional = 1;
        e.follows = previous;
      end

      pending[c].push_back(e);
      last_event[c] = e;
      recompute_view(c);
      settle_events(c);

      // watch the replay bound from an idle egress
      if (nack && idle_before && frames.exists(frame_key(c, s)) && frames[frame_key(c, s)].left_before
          && credit_estimate() >= 1 && cycle - last_take_cycle > FIRST_LATENCY) begin
        check = new;
        check.start_cycle = cycle;
        check.deadline = cycle + REPLAY_LATENCY;
        check.cls = c;
        check.seq = s;
        check.replay = 1;
        check.valid = 1;
        check.done = 0;
        check.what = "idle";
        latency_checks.push_back(check);
      end
    endfunction

    function bit window_accepts(int c, logic [15:0] s, bit nack);
      int d;
      int limit;
      int taken_count;
      d = seq_offset(s, arrived_ack[c]);
      limit = seq_offset(sent_limit[c], arrived_ack[c]);
      taken_count = seq_offset(next_seq[c], arrived_ack[c]);

      // a frame taken but not yet seen leaving may already count as sent
      if (!nack && d >= limit && d < taken_count)
        fail($sformatf("testbench: ACK class %0d seq %0d names a frame that has not been seen leaving", c, s));
      if (nack && limit < taken_count && (d == limit || d == limit + 1))
        fail($sformatf("testbench: NACK class %0d seq %0d is at the edge of the window", c, s));
      return nack ? (d <= limit) : (d < limit);
    endfunction

    function bit window_accepts_from(int c, logic [15:0] s, bit nack, logic [15:0] ack);
      int d;
      int limit;
      d = seq_offset(s, ack);
      limit = seq_offset(sent_limit[c], ack);
      return nack ? (d <= limit) : (d < limit);
    endfunction

    // Expect the first cell of a frame start by a deadline.
    function void expect_start(int cls, logic [15:0] seq, bit replay, int deadline, string what);
      rb_latency_check check;
      check = new;
      check.start_cycle = cycle;
      check.deadline = deadline;
      check.cls = cls;
      check.seq = seq;
      check.replay = replay;
      check.valid = 1;
      check.done = 0;
      check.what = what;
      latency_checks.push_back(check);
    endfunction

    // ---------------------------------------------------------------
    // Egress
    // ---------------------------------------------------------------

    // Find how many leading events of a list a frame start has applied, or -1.
    function int match_prefix(int c, logic [15:0] q, ref rb_event events[$], inout string options);
      logic [15:0] ack;
      logic [15:0] send;
      int          n;
      int          i;
      ack = shown_ack[c];
      send = shown_send[c];
      n = events.size();
      if (send == q && !(n > 0 && events[0].cycle < cycle - EVENT_DEADLINE))
        return 0;
      for (i = 0; i < n; i++) begin
        apply_event(ack, send, events[i]);
        options = {options, $sformatf(" or %0d", send)};
        if (send == q && !(i + 1 < n && events[i + 1].cycle < cycle - EVENT_DEADLINE))
          return i + 1;
      end
      return -1;
    endfunction

    // Drop an optional event, which was replaced or had no effect.
    function void drop_event(int c, int index);
      rb_event gone;
      gone = pending[c][index];
      pending[c].delete(index);
      foreach (pending[c][i])
        if (pending[c][i].follows == gone)
          pending[c][i].follows = null;
      if (trace)
        $display("cycle %0d: class %0d goes on without the %s for seq %0d in cycle %0d", cycle, c,
                 gone.nack ? "NACK" : "ACK", gone.seq, gone.cycle);
      recompute_view(c);
    endfunction

    // Match a frame start against the class's send position.
    function void match_start(int c, logic [15:0] q);
      logic [15:0] ack;
      logic [15:0] send;
      int          n;
      int          matched;
      string       options;
      rb_event     others[$];
      rb_event     held;
      bit          has_follows;
      n = pending[c].size();
      options = $sformatf("%0d", shown_send[c]);
      matched = match_prefix(c, q, pending[c], options);

      // take a restart after the range of an ACK that let chosen frames go first
      if (matched < 0 && holds_chosen_frames(c) && q == pending[c][0].seq + 1) begin
        if (trace)
          $display("cycle %0d: class %0d starts again at seq %0d after the ACK in cycle %0d", cycle, c, q, pending[c][0].cycle);
        commit_events(c, 1);
        return;
      end

      // try the outcome in which an optional event was dropped
      for (int j = 0; j < n && matched < 0; j++) begin
        if (!pending[c][j].optional)
          continue;
        others = pending[c];
        others.delete(j);
        matched = match_prefix(c, q, others, options);
        if (matched >= 0)
          drop_event(c, j);
      end
      n = pending[c].size();

      if (matched < 0 && shown_send[c] == q && n > 0) begin
        fail($sformatf("class %0d starts seq %0d as if the %s for seq %0d in cycle %0d, %0d cycles ago, had not arrived",
                       c, q, pending[c][0].nack ? "NACK" : "ACK", pending[c][0].seq, pending[c][0].cycle, cycle - pending[c][0].cycle));
        commit_events(c, n);
        return;
      end
      if (matched < 0) begin
        fail($sformatf("class %0d starts seq %0d where the send order gives %s", c, q, options));
        commit_events(c, n);
        return;
      end
      commit_events(c, matched);

      // An event close behind one that is applied now lets the frames already chosen go
      // first. Its predecessor came just before it, so it is applied once this one leads.
      if (pending[c].size() == 0)
        return;
      held = pending[c][0];
      has_follows = (held.follows != null);
      if (!has_follows)
        return;
      held.starts_held++;
      if (held.starts_held == 1) begin
        held.replay_base = class_cells_out[c] - 1;
        return;
      end
      ack = shown_ack[c];
      send = shown_send[c];
      apply_event(ack, send, held);
      if (!held.nack && chosen_before_ack(c, q, held))
        return;
      if (send == q)
        commit_events(c, 1);
      else if (held.optional)
        drop_event(c, 0);
      else
        fail($sformatf("class %0d starts seq %0d, which the ACK for seq %0d in cycle %0d, applied after the NACK in cycle %0d, frees before the replay could have chosen it",
                       c, q, held.seq, held.cycle, held.follows.cycle));
    endfunction

    // The class's oldest pending event is an ACK that followed a NACK and has seen the
    // NACK's replay start. The frames chosen before it took effect may pass its range, and
    // its rewind can then still restart the class after that range.
    function bit holds_chosen_frames(int c);
      rb_event e;
      if (pending[c].size() == 0)
        return 0;
      e = pending[c][0];
      return !e.nack && e.follows != null && e.starts_held >= 1;
    endfunction

    // Tell whether a frame start of a replay can have been chosen before an ACK took effect.
    // The replay's reads are chosen one a cycle from its NACK's first read on, and a read
    // that is not read ahead leaves exactly READ_TO_OUT cycles after it was chosen.
    function bit chosen_before_ack(int c, logic [15:0] q, rb_event ack);
      int ahead;
      int apply_limit;
      ahead = int'(class_cells_out[c] - 1 - ack.replay_base);
      apply_limit = ack.cycle + ACK_APPLY_MAX;
      if (ack.follows.cycle + REPLAY_FIRST_READ + ahead >= apply_limit)
        return 0;
      if (ahead >= READ_AHEAD_CELLS && cycle - READ_TO_OUT >= apply_limit)
        return 0;
      if (trace)
        $display("cycle %0d: class %0d seq %0d, %0d cells into the replay, may have been chosen before the ACK for seq %0d",
                 cycle, c, q, ahead, ack.seq);
      return 1;
    endfunction

    // Check the choice of the next frame when frames wait.
    function void check_priority(int c, bit resume);
      int expected;
      string rule;
      bit cut;
      cut = (suspended != null);
      expected = -1;

      // rank express replays with the never-sent frames that follow them in their class
      foreach (arrived_send[k])
        if (expected < 0 && express_now(k) && class_has_work(k) && (class_replaying(k) || k == replay_run)) begin
          expected = k;
          rule = "an express replay";
        end
      foreach (arrived_send[k])
        if (expected < 0 && express_now(k) && class_has_work(k)) begin
          expected = k;
          rule = "a waiting express frame";
        end
      if (expected < 0 && cut) begin
        expected = suspended.frame.cls;
        rule = "the cut frame";
      end
      foreach (arrived_send[k])
        if (expected < 0 && class_has_work(k)) begin
          expected = k;
          rule = "the lowest waiting class";
        end
      if (resume && rule != "the cut frame")
        fail($sformatf("the cut frame resumes while %s of class %0d waits", rule, expected));
      if (!resume && expected >= 0 && expected != c)
        fail($sformatf("class %0d starts while %s of class %0d waits", c, rule, expected));
    endfunction

    function rb_sop_record log_start(int c, logic [15:0] q, bit replay, bit preempt, bit resume);
      rb_sop_record r;
      r = new;
      r.cycle = cycle;
      r.cls = c;
      r.seq = q;
      r.replay = replay;
      r.preempt = preempt;
      r.resume = resume;
      sop_log.push_back(r);
      if (sop_log.size() > 4000)
        void'(sop_log.pop_front());
      return r;
    endfunction

    function void egress_cell(logic [511:0] data, logic sop, logic eop, logic [5:0] bytes, logic [2:0] cls,
                              logic [15:0] seq, logic replay, logic preempt, logic frag_start, logic frag_end,
                              logic [1:0] frag_count, logic error, logic out_reset_pin);
      rb_frame        f;
      rb_transmission tx;
      rb_cut_record   cut;
      int             c;
      int             index;
      int             values[$];
      bit             allowed;
      bit             from_bypass;
      logic [511:0]   expected;
      logic [511:0]   mask;
      int             exp_bytes;
      longint         limit;
      bit             on_egress;
      bit             waiting_cut;
      bit             fits;
      int             frag_low;

      if (!checks_on)
        return;
      if (trace)
        $display("cycle %0d: out class %0d seq %0d sop %0b eop %0b bytes %0d replay %0b preempt %0b frag %0b%0b/%0d error %0b",
                 cycle, cls, seq, sop, eop, bytes, replay, preempt, frag_start, frag_end, frag_count, error);
      cells_out++;
      last_out_cycle = cycle;
      c = int'(cls);
      if (!$isunknown(cls))
        class_cells_out[c]++;
      if (core_reset) begin
        fail("out_valid is high while rst_n is low");
        return;
      end
      if (out_reset_pin === 1'b1 || (core_down && state_cleared)) begin
        fail("out_valid is high while out_reset is high");
        return;
      end
      if ($isunknown({sop, eop, bytes, cls, seq, replay, preempt, frag_start, frag_end, frag_count, error})) begin
        fail("a cell leaves with unknown metadata");
        return;
      end

      // hold the credit discipline
      if (ready) begin
        outs++;
        limit = capacity + returns_until(cycle - CREDIT_TO_OUT);
        if (outs > limit)
          fail($sformatf("cell %0d leaves after reset against %0d credits (credits returned up to cycle %0d)", outs, limit, cycle - CREDIT_TO_OUT));
        if (outs > capacity + returns)
          fail($sformatf("cell %0d leaves with only %0d credits given", outs, capacity + returns));
      end

      // find the frame that the cell belongs to
      on_egress = (active != null);
      waiting_cut = (suspended != null);
      if (sop) begin
        if (frag_start)
          fail("out_frag_start on a first cell");
        if (active != null) begin
          fail($sformatf("%s starts while %s is on the egress at cell %0d without a cut", $sformatf("class %0d seq %0d", c, seq), active.frame.name(), active.next_index));
          active = null;
        end
        if (!frames.exists(frame_key(c, seq))) begin
          fail($sformatf("class %0d seq %0d leaves, which is no held frame (oldest held %0d, next %0d)", c, seq, shown_ack[c], next_seq[c]));
          expect_express_sop = 0;
          return;
        end
        else begin
          f = frames[frame_key(c, seq)];
        end
        if (expect_express_sop && preempt)
          fail($sformatf("%s follows a cut but is preemptable", f.name()));
        if (suspended != null) begin
          if (preempt)
            fail($sformatf("preemptable %s starts while %s is cut", f.name(), suspended.frame.name()));
          if (suspended.frame.cls == c)
            fail($sformatf("%s starts while a frame of its class is cut", f.name()));
        end
        expect_express_sop = 0;
        if (strict_order)
          check_priority(c, 0);
        match_start(c, seq);
        if (replay !== f.left_before)
          fail($sformatf("%s leaves with out_replay %0b, expected %0b", f.name(), replay, f.left_before));
        express.allowed(cycle, values);
        allowed = 0;
        foreach (values[i])
          if (values[i][c] == !preempt)
            allowed = 1;
        if (!allowed)
          fail($sformatf("%s leaves with out_preempt %0b against EXPRESS 0x%02h", f.name(), preempt, express.value_now));
        tx = new;
        tx.frame = f;
        tx.next_index = 0;
        tx.replay = f.left_before;
        tx.preempt = preempt;
        frag_size.allowed(cycle, values);
        foreach (tx.frag_options[v])
          tx.frag_options[v] = 0;
        foreach (values[i])
          tx.frag_options[values[i]] = 1;
        tx.frag_count = 0;
        tx.frag_cells = 0;
        tx.start_cycle = cycle;
        f.left_before = 1;
        if (f.first_sop_cycle < 0)
          f.first_sop_cycle = cycle;
        shown_send[c] = seq + 1;
        if (seq_offset(seq, sent_limit[c]) < 32768)
          sent_limit[c] = seq + 1;
        recompute_view(c);
        settle_events(c);
        void'(log_start(c, seq, tx.replay, preempt, 0));
        if (tx.replay)
          replay_run = c;
        else if (c != replay_run)
          replay_run = -1;
        foreach (latency_checks[i])
          if (latency_checks[i].valid && !latency_checks[i].done && latency_checks[i].cls == c
              && latency_checks[i].seq == seq && latency_checks[i].replay == tx.replay) begin
            latency_checks[i].done = 1;
            if (latency_checks[i].what == "idle")
              replay_bound_checks++;
          end
        active = tx;
      end
      else if (!on_egress && waiting_cut) begin
        if (!frag_start)
          fail($sformatf("%s resumes without out_frag_start", suspended.frame.name()));
        if (expect_express_sop)
          fail($sformatf("%s resumes right after its cut", suspended.frame.name()));
        if (strict_order)
          check_priority(suspended.frame.cls, 1);
        expect_express_sop = 0;
        active = suspended;
        suspended = null;
        active.frag_count++;
        active.frag_cells = 0;
        void'(log_start(active.frame.cls, active.frame.seq, active.replay, active.preempt, 1));
        if (active.frame.cls != replay_run)
          replay_run = -1;
      end
      else begin
        if (active == null) begin
          fail($sformatf("class %0d seq %0d continues, but no frame is on the egress", c, seq));
          return;
        end
        if (frag_start)
          fail($sformatf("out_frag_start inside %s", active.frame.name()));
        if (expect_express_sop)
          fail("a cut is followed by a cell that does not start a frame");
        expect_express_sop = 0;
      end

      tx = active;
      f = tx.frame;
      index = tx.next_index;
      if (index >= f.cells) begin
        fail($sformatf("%s runs past its last cell", f.name()));
        active = null;
        return;
      end

      // check the metadata of the cell
      if (c != f.cls || seq != f.seq)
        fail($sformatf("cell %0d of %s leaves as class %0d seq %0d", index, f.name(), c, seq));
      if (eop != (index == f.cells - 1))
        fail($sformatf("cell %0d of %s has out_eop %0b", index, f.name(), eop));
      exp_bytes = (index == f.cells - 1) ? f.last_bytes : 0;
      if (int'(bytes) != exp_bytes)
        fail($sformatf("cell %0d of %s has out_bytes %0d, expected %0d", index, f.name(), bytes, exp_bytes));
      if (replay !== tx.replay)
        fail($sformatf("cell %0d of %s has out_replay %0b, the frame started with %0b", index, f.name(), replay, tx.replay));
      if (preempt !== tx.preempt)
        fail($sformatf("cell %0d of %s has out_preempt %0b, the frame started with %0b", index, f.name(), preempt, tx.preempt));
      if (tx.preempt) begin
        if (int'(frag_count) != tx.frag_count % 4)
          fail($sformatf("cell %0d of %s has out_frag_count %0d, expected %0d", index, f.name(), frag_count, tx.frag_count % 4));
      end
      else if (frag_count != 0 || frag_start || frag_end) begin
        fail($sformatf("cell %0d of express %s has fragment flags %0b%0b count %0d", index, f.name(), frag_start, frag_end, frag_count));
      end

      // match the cell that was due after 6 cycles
      from_bypass = 0;
      if (predicted.size() > 0 && predicted[0].cycle == cycle) begin
        if (predicted[0].frame != f || predicted[0].index != index)
          fail($sformatf("cell %0d of %s leaves where cell %0d of %s was due, 6 cycles after it was taken",
                         index, f.name(), predicted[0].index, predicted[0].frame.name()));
        else begin
          from_bypass = 1;
          first_bound_checks++;
        end
        void'(predicted.pop_front());
      end

      // compare the data, allowing the mark of an uncorrectable error
      expected = f.data(index);
      mask = f.valid_mask(index);
      if (error === 1'b1) begin
        if (f.inject[index] != 2)
          fail($sformatf("cell %0d of %s has out_error but was stored with %s", index, f.name(),
                         (f.inject[index] == 1) ? "a single-bit error" : "no error"));
        else if (from_bypass)
          fail($sformatf("cell %0d of %s has out_error on the bypass stream", index, f.name()));
        else
          ecc_double_seen++;
        if (f.inject[index] == 2 && ((data ^ expected ^ f.flip[index]) & mask) != '0)
          fail($sformatf("cell %0d of %s has out_error but not its stored data (differing bits 0x%0h)", index, f.name(),
                         (data ^ expected ^ f.flip[index]) & mask));
      end
      else begin
        if (f.inject[index] == 2 && tx.replay)
          fail($sformatf("cell %0d of %s is read back with a double-bit error but without out_error", index, f.name()));
        if (((data ^ expected) & mask) != '0)
          fail($sformatf("cell %0d of %s has wrong data (differing bits 0x%0h)", index, f.name(), (data ^ expected) & mask));
      end
      if (f.inject[index] == 1 && !from_bypass) begin
        ecc_single_max++;
        if (tx.replay)
          ecc_single_min++;
      end

      if (index >= f.cells_left) begin
        f.cells_left = index + 1;
        unsent_first--;
      end

      // check a cut against the fragment rules
      if (frag_end) begin
        fits = 0;
        frag_low = -1;
        foreach (tx.frag_options[v]) begin
          if (tx.frag_options[v] && frag_low < 0)
            frag_low = v;
          if (tx.frag_options[v] && tx.frag_cells + 1 >= 1 + v)
            fits = 1;
        end

        // keep only the FRAG_SIZE values that allow every cut so far
        if (fits)
          foreach (tx.frag_options[v])
            if (tx.frag_cells + 1 < 1 + v)
              tx.frag_options[v] = 0;
        if (!tx.preempt || index == f.cells - 1 || f.length < MIN_CUT_FRAME || !fits
            || f.length - CELL_BYTES * (index + 1) < MIN_CUT_REMAINDER)
          fail($sformatf("%s is cut after cell %0d, fragment of %0d cells, FRAG_SIZE %0d", f.name(), index, tx.frag_cells + 1, frag_low));
        cut = new;
        cut.cycle = cycle;
        cut.cls = c;
        cut.seq = f.seq;
        cut.index = index;
        cut.frag_count = tx.frag_count;
        cut_log.push_back(cut);
        tx.next_index = index + 1;
        suspended = tx;
        active = null;
        expect_express_sop = 1;
        return;
      end
      tx.next_index = index + 1;
      tx.frag_cells++;
      if (eop) begin
        f.last_eop_cycle = cycle;
        finished.push_back(f);
        active = null;
      end
    endfunction

    // ---------------------------------------------------------------
    // End of cycle
    // ---------------------------------------------------------------

    function void end_cycle();
      rb_latency_check keep[$];
      if (!checks_on)
        return;
      while (predicted.size() > 0 && predicted[0].cycle <= cycle) begin
        fail($sformatf("cell %0d of %s, taken in cycle %0d, did not leave in cycle %0d", predicted[0].index,
                       predicted[0].frame.name(), predicted[0].cycle - FIRST_LATENCY, predicted[0].cycle));
        void'(predicted.pop_front());
      end
      foreach (latency_checks[i]) begin
        if (latency_checks[i].done || !latency_checks[i].valid)
          continue;
        if (cycle >= latency_checks[i].deadline) begin
          fail($sformatf("class %0d seq %0d (%s) did not start by cycle %0d, %0d cycles after cycle %0d",
                         latency_checks[i].cls, latency_checks[i].seq, latency_checks[i].what, latency_checks[i].deadline,
                         latency_checks[i].deadline - latency_checks[i].start_cycle, latency_checks[i].start_cycle));
          latency_checks[i].valid = 0;
        end
        else begin
          keep.push_back(latency_checks[i]);
        end
      end
      latency_checks = keep;
      foreach (pending[c])
        if (pending[c].size() > 0)
          settle_events(c);
      if (ready && !core_down && !egress_idle() && capacity + returns - outs > 0 && last_out_cycle != cycle)
        stall_cycles++;
      else
        stall_cycles = 0;
      if (stall_cycles > STALL_LIMIT && !stall_reported) begin
        fail($sformatf("no cell has left for %0d cycles while frames wait and credits are in hand", STALL_LIMIT));
        stall_reported = 1;
      end
      returns_hist[cycle % 8] = returns;
    endfunction

    // ---------------------------------------------------------------
    // Registers
    // ---------------------------------------------------------------

    function void register_written(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int response_cycle);
      logic [31:0] old;
      logic [31:0] merged;
      if (trace)
        $display("cycle %0d: write response of 0x%03h, data 0x%08h, strobes %04b", response_cycle, address, data, strobe);
      case (address)
        REG_CREDITS:   old = 32'(credits_reg);
        REG_EXPRESS:   old = 32'(express.value_now);
        REG_FRAG_SIZE: old = 32'(frag_size.value_now);
        default:       old = '0;
      endcase
      merged = old;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          merged[8*b +: 8] = data[8*b +: 8];
      case (address)
        REG_CREDITS:   credits_reg = int'(merged[5:0]);
        REG_EXPRESS:   express.set(response_cycle, int'(merged[7:0]), CONFIG_SETTLE);
        REG_FRAG_SIZE: frag_size.set(response_cycle, int'(merged[1:0]), CONFIG_SETTLE);
        default: ;
      endcase
    endfunction

    // Take INJECT at the clk edge that completes its data handshake. A cell taken at that
    // edge was handed to the model earlier in the same cycle, so it is armed here.
    function void inject_written(logic [31:0] data, logic [3:0] strobe, int handshake_cycle);
      bit same_edge;
      same_edge = (last_take_frame != null);
      same_edge = same_edge && last_take_cycle == handshake_cycle;
      if (strobe[1])
        inject_word = int'(data[10:8]);
      if (strobe[2])
        inject_bit = int'(data[22:16]);
      if (!strobe[0])
        return;
      inject_kind = int'(data[1:0]);
      if (trace)
        $display("cycle %0d: INJECT kind %0d word %0d bit %0d taken with its data handshake", handshake_cycle, inject_kind,
                 inject_word, inject_bit);
      if (inject_kind != 0 && same_edge)
        arm_inject(last_take_frame, last_take_index);
    endfunction

    // Take LINK_PARITY at the clk edge that completes its data handshake. The append of a
    // cell taken at that edge may already use the injection.
    function void link_parity_written(logic [31:0] data, logic [3:0] strobe, int handshake_cycle);
      bit same_edge;
      same_edge = (last_take_frame != null) && last_take_cycle == handshake_cycle;
      if (!strobe[0])
        return;
      if (!data[0])
        link_inject = 0;
      else if (same_edge)
        link_inject = 2;
      else
        link_inject = 1;
      if (data[1])
        link_error = 0;
      if (trace)
        $display("cycle %0d: LINK_PARITY written with 0x%02h", handshake_cycle, data[7:0]);
    endfunction

    // Count link words that the testbench knows were read with a parity error.
    function void link_parity_read(int words, bit injection_used);
      if (words > 0)
        link_error = 1;
      link_errors = link_errors + words;
      if (link_errors > LINK_PARITY_MAX)
        link_errors = LINK_PARITY_MAX;
      if (injection_used)
        link_inject = 0;
    endfunction

    function bit mapped(logic [11:0] address);
      return address[1:0] == 2'b00 && address <= REG_LINK_PARITY;
    endfunction

    // Check a read response; volatile registers only when settled is set.
    function void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response, bit settled);
      bit cut;
      bit core_ready;
      cut = (suspended != null);
      core_ready = ready && !out_reset_prev;
      if (!mapped(address)) begin
        if (response != RESP_SLVERR || data != 0)
          fail($sformatf("read of unmapped 0x%03h gives 0x%08h response %0d, expected 0 with SLVERR", address, data, response));
        return;
      end
      if (response != RESP_OKAY) begin
        fail($sformatf("read of 0x%03h gives response %0d", address, response));
        return;
      end
      case (address)
        REG_ID:
          if (data != ID_VALUE)
            fail($sformatf("ID reads 0x%08h", data));
        REG_CREDITS:
          if (data != 32'(credits_reg) && data != 32'(clamp_credits(credits_reg)))
            fail($sformatf("CREDITS reads %0d, written %0d", data, credits_reg));
        REG_EXPRESS:
          if (data != 32'(express.value_now))
            fail($sformatf("EXPRESS reads 0x%08h, expected 0x%02h", data, express.value_now));
        REG_FRAG_SIZE:
          if (data != 32'(frag_size.value_now))
            fail($sformatf("FRAG_SIZE reads 0x%08h, expected %0d", data, frag_size.value_now));
        REG_INJECT:
          if (settled && data != inject_value())
            fail($sformatf("INJECT reads 0x%08h, expected 0x%08h", data, inject_value()));
        REG_STATUS:
          if (settled && data != {30'd0, cut, core_ready})
            fail($sformatf("STATUS reads 0x%08h, expected ready %0b cut %0b", data, core_ready, cut));
        REG_ECC_SINGLE:
          if (settled && (data < ecc_single_min || data > ecc_single_max))
            fail($sformatf("ECC_SINGLE reads %0d, expected %0d to %0d", data, ecc_single_min, ecc_single_max));
        REG_ECC_DOUBLE:
          if (settled && data != ecc_double_seen)
            fail($sformatf("ECC_DOUBLE reads %0d, expected %0d", data, ecc_double_seen));
        REG_ACK_DROPPED:
          if (settled && (data < dropped_min || data > dropped_max))
            fail($sformatf("ACK_DROPPED reads %0d, expected %0d to %0d", data, dropped_min, dropped_max));
        REG_FREE_CELLS:
          if (settled && data != HANDOUT_CELLS - stored_upper())
            fail($sformatf("FREE_CELLS reads %0d, expected %0d", data, HANDOUT_CELLS - stored_upper()));
        REG_LINK_PARITY:
          if (settled && (data[31:16] != 16'(link_errors) || data[15:2] != '0 || data[1] != link_error
                          || (link_inject != 2 && data[0] != link_inject[0])))
            fail($sformatf("LINK_PARITY reads 0x%08h, expected count %0d, error %0b, inject %s", data, link_errors,
                           link_error, (link_inject == 2) ? "0 or 1" : $sformatf("%0d", link_inject)));
        default: ;
      endcase
    endfunction

    // ---------------------------------------------------------------
    // End of run
    // ---------------------------------------------------------------

    function void final_check();
      settle_all();
      foreach (next_seq[c]) begin
        if (shown_send[c] != next_seq[c])
          fail($sformatf("class %0d: frames from seq %0d to %0d were never sent after the last ACK/NACK", c, shown_send[c], next_seq[c] - 1));
      end
      if (active != null)
        fail($sformatf("%s is still on the egress at the end", active.frame.name()));
      if (suspended != null)
        fail($sformatf("%s is still cut at the end", suspended.frame.name()));
      if (unsent_first != 0)
        fail($sformatf("%0d cells never left", unsent_first));
    endfunction

  endclass

endpackage
