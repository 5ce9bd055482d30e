// Tridacna-RB testbench agents
package tb_agents_pkg;
  import tridacna_model_pkg::*;

  // Reproducible random numbers, the same in every simulator
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return int'((state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Cell source on the west port
  // ---------------------------------------------------------------

  class tb_source;
    rb_model  model;
    tb_random rng;
    rb_frame  queue[$];
    rb_frame  frame;
    int       index;
    int       offer_percent;
    bit       offering;

    // automatic traffic
    bit       auto_fill;
    int       classes[$];
    int       short_percent;
    int       long_percent;
    int       max_cells;
    bit       rotate;
    int       rotate_next;

    // drive values
    logic         valid;
    logic [511:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   bytes;
    logic [2:0]   cls;

    function new(rb_model model, tb_random rng);
      this.model = model;
      this.rng = rng;
      frame = null;
      index = 0;
      offer_percent = 100;
      offering = 0;
      auto_fill = 0;
      short_percent = 40;
      long_percent = 30;
      max_cells = MAX_FRAME_CELLS;
      rotate = 0;
      rotate_next = 0;
      for (int c = 0; c < CLASS_COUNT; c++)
        classes.push_back(c);
      valid = 0;
      data = '0;
      sop = 0;
      eop = 0;
      bytes = '0;
      cls = '0;
    endfunction

    function rb_frame push(int cls, int length);
      rb_frame f;
      f = model.new_frame(cls, length);
      queue.push_back(f);
      return f;
    endfunction

    // Draw a frame of the traffic mix.
    function rb_frame random_frame();
      int cells;
      int pick;
      int c;
      pick = rng.range(0, 99);
      if (pick < short_percent)
        cells = rng.range(1, 4);
      else if (pick < 100 - long_percent)
        cells = rng.range(5, 40);
      else
        cells = rng.range(41, max_cells);
      if (cells > max_cells)
        cells = max_cells;
      if (rotate) begin
        c = classes[rotate_next % classes.size()];
        rotate_next++;
      end
      else begin
        c = classes[rng.range(0, classes.size() - 1)];
      end
      return model.new_frame(c, (cells - 1) * CELL_BYTES + rng.range(1, CELL_BYTES));
    endfunction

    // Test handles into a bit first: Verilator 5.046 gets a null test inside && wrong.
    function bit idle();
      bit none;
      none = (frame == null);
      return none && queue.size() == 0;
    endfunction

    // Start the current frame again as a new frame after a core reset.
    function void core_reset();
      rb_frame again;
      bit      started;
      started = (frame != null);
      if (started && index > 0) begin
        again = model.new_frame(frame.cls, frame.length);
        frame = again;
        index = 0;
      end
    endfunction

    // Advance after the sampled handshake and choose the next drive values.
    function void step(bit taken);
      bit has_frame;
      if (taken) begin
        index++;
        offering = 0;
        if (index == frame.cells) begin
          frame = null;
          index = 0;
        end
      end
      if (frame == null) begin
        if (queue.size() > 0)
          frame = queue.pop_front();
        else if (auto_fill)
          frame = random_frame();
      end
      has_frame = (frame != null);
      if (has_frame && !offering)
        offering = rng.chance(offer_percent);
      valid = has_frame && offering;
      if (valid) begin
        data = frame.data(index);
        sop = (index == 0);
        eop = (index == frame.cells - 1);
        bytes = eop ? 6'(frame.last_bytes) : 6'd0;
        cls = 3'(frame.cls);
      end
      else begin
        sop = 0;
        eop = 0;
        bytes = '0;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------
  // MAC side of the egress: a buffer that drains and returns credits
  // ---------------------------------------------------------------

  typedef enum int {MAC_DRAIN, MAC_PERCENT, MAC_BURSTS, MAC_HOLD, MAC_MANUAL} mac_mode_t;

  class tb_mac;
    tb_random  rng;
    mac_mode_t mode;
    int        percent;
    int        burst_min;
    int        burst_max;
    int        burst_left;
    bit        burst_on;
    int        occupancy;
    int        release_count;
    bit        junk_in_reset;
    longint    credits_given;
    logic      credit;

    function new(tb_random rng);
      this.rng = rng;
      mode = MAC_DRAIN;
      percent = 100;
      burst_min = 10;
      burst_max = 60;
      burst_left = 0;
      burst_on = 1;
      occupancy = 0;
      release_count = 0;
      junk_in_reset = 0;
      credits_given = 0;
      credit = 0;
    endfunction

    function void step(logic out_valid, logic out_reset);
      bit drain;

      // drop the buffer while the block restarts
      if (out_reset === 1'b1) begin
        occupancy = 0;
        credit = junk_in_reset ? rng.chance(50) : 1'b0;
        return;
      end
      if (out_valid === 1'b1)
        occupancy++;
      case (mode)
        MAC_DRAIN:   drain = 1;
        MAC_PERCENT: drain = rng.chance(percent);
        MAC_BURSTS: begin
          if (burst_left == 0) begin
            burst_on = !burst_on;
            burst_left = rng.range(burst_min, burst_max);
          end
          burst_left--;
          drain = burst_on;
        end
        MAC_MANUAL:  drain = release_count > 0;
        default:     drain = 0;
      endcase
      if (drain && occupancy > 0) begin
        occupancy--;
        credit = 1;
        credits_given++;
        if (mode == MAC_MANUAL)
          release_count--;
      end
      else begin
        credit = 0;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------
  // Link partner: receives frames and answers with ACK/NACK
  // ---------------------------------------------------------------

  class tb_ack_entry;
    int          due;
    logic [15:0] seq;
    bit          nack;
  endclass

  class tb_partner;
    tb_random    rng;
    bit          automatic_acks;
    bit          per_frame;
    int          ack_delay;
    int          nack_delay;
    int          spacing;
    int          nack_after[$];
    int          nack_max_cells;
    logic [15:0] expected[CLASS_COUNT];
    tb_ack_entry due[CLASS_COUNT][$];
    int          last_sent[CLASS_COUNT];
    logic [31:0] raw[$];
    int          next_class;
    int          nacks_sent;
    int          acks_sent;
    logic        valid;
    logic [31:0] data;

    function new(tb_random rng);
      this.rng = rng;
      automatic_acks = 0;
      per_frame = 0;
      ack_delay = 128;
      nack_delay = 16;
      spacing = REPLACE_GAP + 1;
      nack_max_cells = 32;
      next_class = 0;
      nacks_sent = 0;
      acks_sent = 0;
      valid = 0;
      data = '0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (expected[c]) begin
        expected[c] = '0;
        due[c].delete();
        last_sent[c] = -1000;
      end
    endfunction

    function bit idle();
      if (raw.size() > 0)
        return 0;
      foreach (due[c])
        if (due[c].size() > 0)
          return 0;
      return 1;
    endfunction

    function void schedule(int c, logic [15:0] seq, bit nack, int at_cycle);
      tb_ack_entry e;
      e = new;
      e.due = at_cycle;
      e.seq = seq;
      e.nack = nack;
      due[c].push_back(e);
    endfunction

    // Accept frames in order and lose the planned ones (go-back-N receiver).
    function void frame_received(rb_frame f, int cycle);
      int c;
      if (!automatic_acks)
        return;
      c = f.cls;
      if (f.seq != expected[c])
        return;
      if (nack_after.size() > 0 && cycle >= nack_after[0] && f.cells <= nack_max_cells) begin
        void'(nack_after.pop_front());
        schedule(c, f.seq, 1, cycle + nack_delay);
        $display("cycle %0d: link partner loses class %0d seq %0d and will NACK it", cycle, c, f.seq);
        return;
      end
      expected[c] = f.seq + 1;
      schedule(c, f.seq, 0, cycle + ack_delay);
    endfunction

    function void step(int cycle);
      int          c;
      int          found;
      tb_ack_entry e;
      logic [15:0] seq;
      bit          nack;
      valid = 0;
      if (raw.size() > 0) begin
        valid = 1;
        data = raw.pop_front();
        return;
      end
      if (!automatic_acks)
        return;
      found = -1;
      for (int k = 0; k < CLASS_COUNT && found < 0; k++) begin
        c = (next_class + k) % CLASS_COUNT;
        if (due[c].size() > 0 && due[c][0].due <= cycle && cycle - last_sent[c] >= spacing)
          found = c;
      end
      if (found < 0)
        return;
      c = found;
      next_class = (c + 1) % CLASS_COUNT;

      // take every due answer of the class, stopping at a NACK
      nack = 0;
      seq = '0;
      while (due[c].size() > 0 && due[c][0].due <= cycle) begin
        e = due[c].pop_front();
        seq = e.seq;
        nack = e.nack;
        if (nack || per_frame)
          break;
      end
      valid = 1;
      data = ack_word(nack ? KIND_NACK : KIND_ACK, c, seq);
      last_sent[c] = cycle;
      if (nack)
        nacks_sent++;
      else
        acks_sent++;
    endfunction
  endclass

  // ---------------------------------------------------------------
  // AXI4-Lite master on the phase given by axi_phase
  // ---------------------------------------------------------------

  class tb_axi_op;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [31:0] read_data;
    bit          done;
    bit          aborted;
    int          issue_cycle;
    int          response_cycle;
  endclass

  class tb_axi_master;
    rb_model     model;
    tb_random    rng;
    tb_axi_op    write_queue[$];
    tb_axi_op    read_queue[$];
    tb_axi_op    write_op;
    tb_axi_op    read_op;
    int          ready_percent;
    bit          in_reset;
    bit          b_waiting;
    bit          r_waiting;
    logic [1:0]  b_held;
    logic [31:0] r_held;
    logic [1:0]  r_resp_held;
    int          transfers;

    // drive values
    logic        awvalid;
    logic [11:0] awaddr;
    logic        wvalid;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bready;
    logic        arvalid;
    logic [11:0] araddr;
    logic        rready;

    function new(rb_model model, tb_random rng);
      this.model = model;
      this.rng = rng;
      write_op = null;
      read_op = null;
      ready_percent = 100;
      in_reset = 1;
      b_waiting = 0;
      r_waiting = 0;
      transfers = 0;
      awvalid = 0;
      awaddr = '0;
      wvalid = 0;
      wdata = '0;
      wstrb = '0;
      bready = 0;
      arvalid = 0;
      araddr = '0;
      rready = 0;
    endfunction

    function tb_axi_op write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      tb_axi_op op;
      op = new;
      op.write = 1;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      op.done = 0;
      op.aborted = 0;
      write_queue.push_back(op);
      return op;
    endfunction

    function tb_axi_op read(logic [11:0] address);
      tb_axi_op op;
      op = new;
      op.write = 0;
      op.address = address;
      op.done = 0;
      op.aborted = 0;
      read_queue.push_back(op);
      return op;
    endfunction

    function bit idle();
      bit no_write;
      bit no_read;
      no_write = (write_op == null);
      no_read = (read_op == null);
      return no_write && no_read && write_queue.size() == 0 && read_queue.size() == 0;
    endfunction

    // Handle one rising edge of axi_clk with the values sampled before it.
    function void clock_edge(int cycle, bit aresetn, logic awready, logic wready, logic bvalid, logic [1:0] bresp,
                       logic arready, logic rvalid, logic [31:0] rdata, logic [1:0] rresp);
      bit no_write;
      bit no_read;
      if (!aresetn) begin
        if (write_op != null)
          write_op.aborted = 1;
        if (read_op != null)
          read_op.aborted = 1;
        write_op = null;
        read_op = null;
        in_reset = 1;
        b_waiting = 0;
        r_waiting = 0;
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        arvalid = 0;
        rready = 0;
        return;
      end
      in_reset = 0;

      // hold checks on responses that were not taken
      if (b_waiting && (bvalid !== 1'b1 || bresp !== b_held))
        model.fail("bvalid or bresp changed before bready");
      if (r_waiting && (rvalid !== 1'b1 || rdata !== r_held || rresp !== r_resp_held))
        model.fail("rvalid or rdata changed before rready");
      b_waiting = 0;
      r_waiting = 0;

      // write channel
      if (write_op != null) begin
        if (awvalid && awready === 1'b1)
          awvalid = 0;
        if (wvalid && wready === 1'b1) begin
          wvalid = 0;
          if (write_op.address == REG_INJECT)
            model.inject_written(write_op.data, write_op.strobe, cycle);
          if (write_op.address == REG_LINK_PARITY)
            model.link_parity_written(write_op.data, write_op.strobe, cycle);
        end
        if (bvalid === 1'b1 && !bready) begin
          b_waiting = 1;
          b_held = bresp;
        end
        if (bvalid === 1'b1 && bready) begin
          if (awvalid || wvalid)
            model.fail($sformatf("write response to 0x%03h before its address and data were taken", write_op.address));
          write_op.response = bresp;
          write_op.response_cycle = cycle;
          write_op.done = 1;
          transfers++;
          if (bresp == RESP_OKAY)
            model.register_written(write_op.address, write_op.data, write_op.strobe, cycle);
          write_op = null;
        end
      end
      else if (bvalid === 1'b1) begin
        model.fail("bvalid with no write outstanding");
      end

      // read channel
      if (read_op != null) begin
        if (arvalid && arready === 1'b1)
          arvalid = 0;
        if (rvalid === 1'b1 && !rready) begin
          r_waiting = 1;
          r_held = rdata;
          r_resp_held = rresp;
        end
        if (rvalid === 1'b1 && rready) begin
          if (arvalid)
            model.fail($sformatf("read response from 0x%03h before its address was taken", read_op.address));
          read_op.response = rresp;
          read_op.read_data = rdata;
          read_op.response_cycle = cycle;
          read_op.done = 1;
          transfers++;
          read_op = null;
        end
      end
      else if (rvalid === 1'b1) begin
        model.fail("rvalid with no read outstanding");
      end

      // start queued transfers after this edge
      no_write = (write_op == null);
      no_read = (read_op == null);
      if (no_write && write_queue.size() > 0) begin
        write_op = write_queue.pop_front();
        write_op.issue_cycle = cycle;
        awvalid = 1;
        awaddr = write_op.address;
        wvalid = 1;
        wdata = write_op.data;
        wstrb = write_op.strobe;
      end
      if (no_read && read_queue.size() > 0) begin
        read_op = read_queue.pop_front();
        read_op.issue_cycle = cycle;
        arvalid = 1;
        araddr = read_op.address;
      end
      bready = rng.chance(ready_percent);
      rready = rng.chance(ready_percent);
    endfunction
  endclass

endpackage
