interface iopmp_slice_tb_bus;

  import iopmp_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic check_valid = 1'b0;
  logic [DOMAIN_W-1:0] check_domain = '0;
  logic [GRANULE_W-1:0] check_first = '0;
  logic [GRANULE_W-1:0] check_last = '0;
  logic check_write = 1'b0;
  logic [1:0] entry_op = OP_NONE;
  logic [SLICE_INDEX_W-1:0] entry_index = '0;
  logic [ENTRY_W-1:0] entry_data = '0;
  logic result_valid;
  logic [HEAD_W-1:0] result_head;
  logic [LANE_RESULT_W-1:0] result_carry;
  logic [LANE_RESULT_W*LANES-1:0] result_lanes;
  logic result_parity;
  logic [TAIL_W-1:0] result_tail;
  logic result_entry_valid;
  logic [ENTRY_W-1:0] result_entry;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

endinterface

package iopmp_slice_tb_pkg;

  import iopmp_pkg::*;

  // the bench's own input register, as the spine's broadcast register, then STAGES + 1 edges in the slice
  localparam int DUE = STAGES + 2;
  // 60 ns of clk
  localparam int MIN_RESET = 65;
  localparam int SLICE_ENTRIES = ENTRIES_PER_SLICE;
  localparam longint GRANULE_TOP = (64'sd1 <<< GRANULE_W) - 1;
  localparam int WATCHDOG_CYCLES = 100000;

  typedef logic [GRANULE_W-1:0] granule_t;
  typedef logic [ENTRY_W-1:0] entry_t;

  typedef struct packed {
    logic check;
    logic [1:0] op;
    logic [DOMAIN_W-1:0] domain;
    granule_t first;
    granule_t last;
    logic write;
    logic [SLICE_INDEX_W-1:0] index;
    entry_t data;
  } slot_t;

  // a mask bit of 1 marks a bit that the documents define
  typedef struct packed {
    longint due;
    logic check;
    logic read;
    logic [HEAD_W-1:0] head;
    logic [HEAD_W-1:0] head_mask;
    logic [LANE_RESULT_W-1:0] carry;
    logic [LANE_RESULT_W-1:0] carry_mask;
    logic [LANE_RESULT_W*LANES-1:0] lanes;
    logic [LANE_RESULT_W*LANES-1:0] lanes_mask;
    logic parity;
    logic parity_mask;
    logic [TAIL_W-1:0] tail;
    logic [TAIL_W-1:0] tail_mask;
    entry_t entry;
    logic entry_mask;
    slot_t slot;
    logic [SLICE_ENTRIES-1:0][ENTRY_W-1:0] row;
  } expect_t;

  class iopmp_slice_tb_runner;

    virtual iopmp_slice_tb_bus bus;

    // run settings
    string test_name = "directed";
    int unsigned seed = 1;
    bit verbose = 1'b0;
    real period_ns = 0.937;
    real settle_ns = 0.234;

    // reference rows, and the entry 15 of the slice before as seen by entry 0
    entry_t stored [DOMAINS][SLICE_ENTRIES];
    bit known [DOMAINS][SLICE_ENTRIES];
    longint outside_base [DOMAINS];

    // slots in flight
    expect_t pending [$];
    slot_t last_slot;
    bit last_captured = 1'b0;
    longint edge_count = 0;

    // reset schedule
    longint reset_at = -1;
    bit refill_due = 1'b0;
    int resets_done = 0;

    // counts
    longint checks_seen = 0;
    longint buses_compared = 0;
    longint reads_seen = 0;
    longint entries_compared = 0;
    longint upsets_done = 0;

    logic [63:0] random_state = 64'h0;
    longint anchors [4];
    int active [6];
    int sram_id [STAGES];

    function void fail(string text);
      $display("BENCH FAIL %s (test %s, seed %0d, edge %0d)", text, test_name, seed, edge_count);
      $error("%s", text);
      $finish;
    endfunction

    // random numbers
    function logic [63:0] random64();
      logic [63:0] value;
      random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
      value = random_state;
      value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
      return value ^ (value >> 31);
    endfunction

    function int below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function longint clip(longint value);
      if (value < 0) begin
        return 0;
      end
      if (value > GRANULE_TOP) begin
        return GRANULE_TOP;
      end
      return value;
    endfunction

    function longint random_granule();
      return longint'(random64() & 64'(GRANULE_TOP));
    endfunction

    function longint random_span();
      int width;
      width = chance(60) ? 4 : 1 + below(44);
      return longint'(random64() & ((64'd1 << width) - 1));
    endfunction

    // entry fields
    function logic [1:0] mode_of(entry_t entry);
      return entry[E_MODE_LSB+:2];
    endfunction

    function longint addr_of(entry_t entry);
      return longint'(entry[GRANULE_W-1:0]);
    endfunction

    function bit parity_good(entry_t entry);
      return ~^entry;
    endfunction

    function entry_t stored_form(logic [1:0] mode, longint addr, logic read, logic write, logic lock, logic nonempty);
      entry_t entry;
      entry = '0;
      entry[GRANULE_W-1:0] = granule_t'(addr);
      entry[E_MODE_LSB+:2] = mode;
      entry[E_READ] = read;
      entry[E_WRITE] = write;
      entry[E_LOCK] = lock;
      entry[E_LOCK_COPY] = lock;
      entry[E_NONEMPTY] = nonempty;
      entry[E_PARITY] = ^entry[E_PARITY-1:0];
      return entry;
    endfunction

    // address with the given number of trailing ones, inside the aligned block around point
    function longint napot_addr(longint point, int ones);
      longint size;
      if (ones >= GRANULE_W) begin
        return GRANULE_TOP;
      end
      size = 64'sd1 <<< (ones + 1);
      return (clip(point) & ~(size - 1)) | ((size >>> 1) - 1);
    endfunction

    // granules of an entry, taking base as its TOR base; 0 when it has none
    function bit entry_range(entry_t entry, longint base, output longint low, output longint high);
      longint addr;
      longint size;
      int ones;
      addr = addr_of(entry);
      low = 0;
      high = 0;
      case (mode_of(entry))
        MODE_TOR: begin
          if (!entry[E_NONEMPTY] || base >= addr) begin
            return 1'b0;
          end
          low = base;
          high = addr - 1;
        end
        MODE_NA4: begin
          low = addr;
          high = addr;
        end
        MODE_NAPOT: begin
          ones = 0;
          while (ones < GRANULE_W && addr[ones]) begin
            ones++;
          end
          if (ones >= GRANULE_W - 1) begin
            low = 0;
            high = GRANULE_TOP;
          end else begin
            size = 64'sd1 <<< (ones + 1);
            low = addr & ~(size - 1);
            high = low + size - 1;
          end
        end
        default: begin
          return 1'b0;
        end
      endcase
      return 1'b1;
    endfunction

    function longint base_of(int domain, int index);
      return (index == 0) ? outside_base[domain] : addr_of(stored[domain][index-1]);
    endfunction

    function bit row_known(int domain);
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        if (!known[domain][index]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void forget_rows();
      for (int domain = 0; domain < DOMAINS; domain++) begin
        for (int index = 0; index < SLICE_ENTRIES; index++) begin
          known[domain][index] = 1'b0;
        end
      end
    endfunction

    // expected result bus of a check
    function expect_t expect_check(slot_t slot);
      expect_t result;
      entry_t entry;
      longint first;
      longint last;
      longint low;
      longint high;
      bit ordered;
      bit good [SLICE_ENTRIES];
      bit overlap [SLICE_ENTRIES];
      bit covers [SLICE_ENTRIES];
      bit permit [SLICE_ENTRIES];
      bit found;
      int lane;
      result = '0;
      result.check = 1'b1;
      if (!row_known(slot.domain)) begin
        return result;
      end
      first = longint'(slot.first);
      last = longint'(slot.last);
      ordered = first <= last;

      // every entry on its own
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        entry = stored[slot.domain][index];
        good[index] = parity_good(entry);
        overlap[index] = 1'b0;
        covers[index] = 1'b0;
        if (good[index] && entry_range(entry, base_of(slot.domain, index), low, high)) begin
          overlap[index] = low <= last && high >= first;
          covers[index] = low <= first && high >= last;
        end
        permit[index] = slot.write ? entry[E_WRITE] : entry[E_READ];
        result.parity |= !good[index];
      end
      result.parity_mask = 1'b1;

      // tail, entry 15
      entry = stored[slot.domain][SLICE_ENTRIES-1];
      result.tail = {first < addr_of(entry), last < addr_of(entry)};
      result.tail_mask = 2'b11;

      // head, entry 0: {tor, first_below, last_below, overlap, cover, permit}
      entry = stored[slot.domain][0];
      result.head[4] = first < addr_of(entry);
      result.head[3] = last < addr_of(entry);
      result.head_mask[4:3] = 2'b11;
      if (!good[0]) begin
        result.head_mask[2] = 1'b1;
      end else begin
        result.head[5] = mode_of(entry) == MODE_TOR && entry[E_NONEMPTY];
        result.head[0] = permit[0];
        result.head_mask[5] = 1'b1;
        result.head_mask[0] = 1'b1;
        if (mode_of(entry) == MODE_NA4 || mode_of(entry) == MODE_NAPOT) begin
          result.head[2:1] = {overlap[0], covers[0]};
          result.head_mask[2:1] = ordered ? 2'b11 : 2'b00;
        end else if (!(mode_of(entry) == MODE_TOR && entry[E_NONEMPTY])) begin
          result.head_mask[2] = 1'b1;
        end
      end

      // carry, entries 1 to 11
      found = 1'b0;
      for (int index = 1; index < SLICE_ENTRIES - LANES; index++) begin
        if (!found && overlap[index]) begin
          found = 1'b1;
          result.carry = {1'b1, covers[index], permit[index]};
        end
      end
      result.carry_mask = !ordered ? 3'b000 : found ? 3'b111 : 3'b100;

      // raw lanes of the last stage
      for (int index = SLICE_ENTRIES - LANES; index < SLICE_ENTRIES; index++) begin
        lane = index - (SLICE_ENTRIES - LANES);
        result.lanes[LANE_RESULT_W*lane+:LANE_RESULT_W] = {overlap[index], covers[index], permit[index]};
        if (!good[index]) begin
          result.lanes_mask[LANE_RESULT_W*lane+:LANE_RESULT_W] = 3'b100;
        end else begin
          result.lanes_mask[LANE_RESULT_W*lane+:LANE_RESULT_W] = ordered ? 3'b111 : 3'b001;
        end
      end
      return result;
    endfunction

    // a slot at the input register edge: reference update and expected outputs
    function void capture(slot_t slot);
      expect_t result;
      result = '0;
      if (verbose) begin
        $display("edge %0d: check %b op %0d domain %0d index %0d data %h first %h last %h", edge_count, slot.check, slot.op, slot.domain, slot.index, slot.data, slot.first, slot.last);
      end
      if (slot.check && slot.op != OP_NONE) begin
        fail("bench: a check slot with an entry operation");
      end
      if (slot.op == OP_WRITE && !(last_captured && last_slot.op == OP_READ && !last_slot.check && last_slot.domain == slot.domain && last_slot.index == slot.index)) begin
        fail("bench: a write slot without its read slot in the cycle before");
      end
      if (slot.check) begin
        result = expect_check(slot);
      end else begin
        case (slot.op)
          OP_READ: begin
            result.read = 1'b1;
            result.entry = stored[slot.domain][slot.index];
            result.entry_mask = known[slot.domain][slot.index];
          end
          OP_WRITE: begin
            stored[slot.domain][slot.index] = slot.data;
            known[slot.domain][slot.index] = 1'b1;
          end
          OP_FILL: begin
            for (int index = 0; index < SLICE_ENTRIES; index++) begin
              stored[slot.domain][index] = slot.data;
              known[slot.domain][index] = 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
      if (result.check || result.read) begin
        result.due = edge_count + DUE;
        result.slot = slot;
        for (int index = 0; index < SLICE_ENTRIES; index++) begin
          result.row[index] = stored[slot.domain][index];
        end
        pending.push_back(result);
      end
      last_slot = slot;
      last_captured = 1'b1;
    endfunction

    function void compare_masked(string name, logic [63:0] actual, logic [63:0] expected, logic [63:0] mask, expect_t result);
      if (((actual ^ expected) & mask) != 0) begin
        $display("slot: check %b op %0d domain %0d index %0d first %h last %h write %b, captured at edge %0d",
                 result.slot.check, result.slot.op, result.slot.domain, result.slot.index, result.slot.first, result.slot.last,
                 result.slot.write, result.due - DUE);
        for (int index = 0; index < SLICE_ENTRIES; index++) begin
          $display("entry %2d: %h", index, result.row[index]);
        end
        fail($sformatf("%s is %h, expected %h under mask %h", name, actual, expected, mask));
      end
    endfunction

    // outputs in the cycle after an edge
    function void compare_outputs();
      expect_t result;
      result = '0;
      if (pending.size() != 0 && pending[0].due == edge_count) begin
        result = pending.pop_front();
      end
      if (bus.result_valid !== result.check) begin
        fail($sformatf("result_valid is %b, expected %b", bus.result_valid, result.check));
      end
      if (bus.result_entry_valid !== result.read) begin
        fail($sformatf("result_entry_valid is %b, expected %b", bus.result_entry_valid, result.read));
      end
      if (bus.scan_out !== 1'b0) begin
        fail("scan_out is not 0 outside scan");
      end
      if (result.check) begin
        checks_seen++;
        if (result.parity_mask) begin
          buses_compared++;
          compare_masked("result_head", 64'(bus.result_head), 64'(result.head), 64'(result.head_mask), result);
          compare_masked("result_carry", 64'(bus.result_carry), 64'(result.carry), 64'(result.carry_mask), result);
          compare_masked("result_lanes", 64'(bus.result_lanes), 64'(result.lanes), 64'(result.lanes_mask), result);
          compare_masked("result_parity", 64'(bus.result_parity), 64'(result.parity), 64'(result.parity_mask), result);
          compare_masked("result_tail", 64'(bus.result_tail), 64'(result.tail), 64'(result.tail_mask), result);
        end
      end
      if (result.read) begin
        reads_seen++;
        if (result.entry_mask) begin
          entries_compared++;
          compare_masked("result_entry", bus.result_entry, result.entry, '1, result);
        end
      end
    endfunction

    // slots; fields that a slot kind does not use carry noise
    function slot_t idle_slot();
      slot_t slot;
      slot.check = 1'b0;
      slot.op = OP_NONE;
      slot.domain = DOMAIN_W'(random64());
      slot.first = granule_t'(random64());
      slot.last = granule_t'(random64());
      slot.write = random64() & 1;
      slot.index = SLICE_INDEX_W'(random64());
      slot.data = random64();
      return slot;
    endfunction

    function slot_t check_slot(int domain, longint first, longint last, logic write);
      slot_t slot;
      slot = idle_slot();
      slot.check = 1'b1;
      slot.domain = DOMAIN_W'(domain);
      slot.first = granule_t'(first);
      slot.last = granule_t'(last);
      slot.write = write;
      return slot;
    endfunction

    function slot_t entry_slot(logic [1:0] op, int domain, int index, entry_t data);
      slot_t slot;
      slot = idle_slot();
      slot.op = op;
      slot.domain = DOMAIN_W'(domain);
      slot.index = SLICE_INDEX_W'(index);
      if (op != OP_READ) begin
        slot.data = data;
      end
      return slot;
    endfunction

    // slots during reset must all be dropped
    function slot_t reset_slot();
      slot_t slot;
      slot = idle_slot();
      case (below(4))
        0: slot.check = 1'b1;
        1: slot.op = OP_READ;
        default: begin
        end
      endcase
      return slot;
    endfunction

    // one clock cycle: drive, capture at the edge, compare in the cycle after
    task tick(slot_t slot);
      bus.check_valid = slot.check;
      bus.entry_op = slot.op;
      bus.check_domain = slot.domain;
      bus.check_first = slot.first;
      bus.check_last = slot.last;
      bus.check_write = slot.write;
      bus.entry_index = slot.index;
      bus.entry_data = slot.data;
      bus.scan_in = random64() & 1;
      @(posedge bus.clk);
      edge_count++;
      if (bus.reset) begin
        while (pending.size() != 0 && pending[pending.size()-1].due > edge_count) begin
          void'(pending.pop_back());
        end
        forget_rows();
        last_captured = 1'b0;
      end else begin
        capture(slot);
      end
      #(settle_ns);
      compare_outputs();
    endtask

    task run_reset();
      int length;
      length = MIN_RESET + below(16);
      reset_at = -1;
      bus.reset = 1'b1;
      repeat (length) begin
        tick(reset_slot());
      end
      bus.reset = 1'b0;
      resets_done++;
      refill_due = 1'b1;
    endtask

    // a slot after a reset if one is scheduled; a write whose read a reset dropped becomes idle
    task cycle(slot_t slot);
      if (reset_at >= 0 && edge_count + 1 >= reset_at) begin
        run_reset();
      end
      if (slot.op == OP_WRITE && !(last_captured && last_slot.op == OP_READ && last_slot.domain == slot.domain && last_slot.index == slot.index)) begin
        slot = idle_slot();
      end
      tick(slot);
    endtask

    task idle(int count);
      repeat (count) begin
        cycle(idle_slot());
      end
    endtask

    task check(int domain, longint first, longint last, logic write);
      cycle(check_slot(domain, first, last, write));
    endtask

    task probe(int domain, int index);
      cycle(entry_slot(OP_READ, domain, index, '0));
    endtask

    task fill_row(int domain, entry_t data);
      cycle(entry_slot(OP_FILL, domain, 0, data));
    endtask

    task fill_all(entry_t data);
      for (int domain = 0; domain < DOMAINS; domain++) begin
        fill_row(domain, data);
      end
    endtask

    task pair(int domain, int index, entry_t data);
      cycle(entry_slot(OP_READ, domain, index, '0));
      cycle(entry_slot(OP_WRITE, domain, index, data));
    endtask

    // the lock rule, with entry 0 of the next slice taken as unlocked
    function bit refused(int domain, int index);
      entry_t entry;
      entry = stored[domain][index];
      if (entry[E_LOCK] || (!parity_good(entry) && (entry[E_LOCK] || entry[E_LOCK_COPY]))) begin
        return 1'b1;
      end
      if (index + 1 < SLICE_ENTRIES) begin
        entry = stored[domain][index+1];
        if (entry[E_LOCK] && mode_of(entry) == MODE_TOR) begin
          return 1'b1;
        end
        if (!parity_good(entry) && (entry[E_LOCK] || entry[E_LOCK_COPY])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // an entry write as the sequencer issues it, with gap idle slots between its pairs
    task write_entry(int domain, int index, logic [1:0] mode, longint addr, logic read, logic write, logic lock, int gap = 0);
      entry_t next;
      logic nonempty;
      if (refused(domain, index)) begin
        return;
      end
      nonempty = base_of(domain, index) < addr;
      next = stored[domain][(index + 1) % SLICE_ENTRIES];
      pair(domain, index, stored_form(mode, addr, read, write, lock, nonempty));
      if (index + 1 < SLICE_ENTRIES && next[E_NONEMPTY] != (addr < addr_of(next))) begin
        idle(gap);
        next[E_NONEMPTY] = ~next[E_NONEMPTY];
        next[E_PARITY] = ~next[E_PARITY];
        pair(domain, index + 1, next);
      end
    endtask

    // entry 15 of the slice before is written: entry 0 follows with its nonempty bit
    task move_outside_base(int domain, longint addr);
      entry_t entry;
      entry = stored[domain][0];
      if (entry[E_LOCK] && mode_of(entry) == MODE_TOR) begin
        return;
      end
      if (!parity_good(entry) && (entry[E_LOCK] || entry[E_LOCK_COPY])) begin
        return;
      end
      outside_base[domain] = addr;
      if (entry[E_NONEMPTY] != (addr < addr_of(entry))) begin
        entry[E_NONEMPTY] = ~entry[E_NONEMPTY];
        entry[E_PARITY] = ~entry[E_PARITY];
        pair(domain, 0, entry);
      end
    endtask

    // one stored bit flipped through the SRAM model, with no slot in flight
    task upset(int domain, int index, int bit_index);
      idle(DUE + 1);
      iopmp_upset_pkg::upset_id = sram_id[index / LANES];
      iopmp_upset_pkg::upset_row = domain;
      iopmp_upset_pkg::upset_bit = ENTRY_W * (index % LANES) + bit_index;
      iopmp_upset_pkg::upset_serial++;
      stored[domain][index][bit_index] = ~stored[domain][index][bit_index];
      upsets_done++;
    endtask

    function void find_srams();
      for (int stage = 0; stage < STAGES; stage++) begin
        sram_id[stage] = -1;
        foreach (iopmp_upset_pkg::sram_path[id]) begin
          if (iopmp_upset_pkg::contains(iopmp_upset_pkg::sram_path[id], $sformatf("g_stage[%0d]", stage))) begin
            sram_id[stage] = id;
          end
        end
        if (sram_id[stage] < 0) begin
          fail($sformatf("no SRAM model registered for stage %0d", stage));
        end
      end
    endfunction

    // checks around a range, both directions
    task check_edges(int domain, longint low, longint high);
      longint firsts [10];
      longint lasts [10];
      longint flipped;
      firsts = '{low, high, low - 1, high + 1, low - 1, high, low, low - 1, low + 1, low + (high - low) / 2};
      lasts = '{low, high, low - 1, high + 1, low, high + 1, high, high + 1, high - 1, high};
      for (int k = 0; k < 10; k++) begin
        if (clip(firsts[k]) <= clip(lasts[k])) begin
          check(domain, clip(firsts[k]), clip(lasts[k]), k % 2);
          check(domain, clip(firsts[k]), clip(lasts[k]), (k + 1) % 2);
        end
      end
      for (int k = 0; k < 3; k++) begin
        flipped = clip(low ^ (64'sd1 <<< below(GRANULE_W)));
        check(domain, flipped, flipped, below(2));
      end
    endtask

    function longint close_to(longint point);
      case (below(4))
        0: return clip(point);
        1: return clip(point + below(5) - 2);
        2: return clip(point - 1);
        default: return clip(point + 1);
      endcase
    endfunction

    // a burst aimed at the edges of one entry of the domain
    task random_check(int domain);
      int index;
      longint low;
      longint high;
      longint first;
      longint last;
      longint swap;
      index = below(SLICE_ENTRIES);
      if (!entry_range(stored[domain][index], base_of(domain, index), low, high)) begin
        low = addr_of(stored[domain][index]);
        high = low;
      end
      case (below(8))
        0, 1: begin
          first = close_to(low);
          last = clip(first + below(4));
        end
        2, 3: begin
          last = close_to(high);
          first = clip(last - below(4));
        end
        4: begin
          first = close_to(low);
          last = close_to(high);
        end
        5: begin
          first = clip(low ^ (64'sd1 <<< below(GRANULE_W)));
          last = chance(50) ? first : clip(high ^ (64'sd1 <<< below(GRANULE_W)));
        end
        6: begin
          first = chance(50) ? 0 : close_to(low);
          last = chance(50) ? GRANULE_TOP : close_to(high);
        end
        default: begin
          first = clip(anchors[below(4)] + below(64) - 32);
          last = clip(first + random_span());
        end
      endcase
      if (first > last && !chance(5)) begin
        swap = first;
        first = last;
        last = swap;
      end
      check(domain, first, last, below(2));
    endtask

    // fields of a random entry near the anchors
    task random_write(int domain, int gap);
      int index;
      logic [1:0] mode;
      longint addr;
      index = below(SLICE_ENTRIES);
      mode = 2'(below(4));
      case (mode)
        MODE_TOR: addr = chance(80) ? clip(base_of(domain, index) + 1 + random_span()) : clip(anchors[below(4)] + random_span());
        MODE_NAPOT: addr = napot_addr(anchors[below(4)] + random_span(), chance(70) ? below(10) : below(GRANULE_W + 1));
        default: addr = clip(anchors[below(4)] + below(64) - 32);
      endcase
      write_entry(domain, index, mode, addr, below(2), below(2), chance(3), gap);
    endtask

    // one parity error in a good entry; an addr bit only where no TOR entry takes it as its base
    task random_upset(int domain);
      int index;
      int bit_index;
      entry_t next;
      index = below(SLICE_ENTRIES);
      bit_index = below(ENTRY_W);
      next = stored[domain][(index + 1) % SLICE_ENTRIES];
      if (bit_index < GRANULE_W && index + 1 < SLICE_ENTRIES && mode_of(next) == MODE_TOR) begin
        bit_index = E_PARITY;
      end
      if (row_known(domain) && parity_good(stored[domain][index])) begin
        upset(domain, index, bit_index);
      end
    endtask

    task random_traffic(int count);
      int domain;
      int choice;
      repeat (count) begin
        if (refill_due) begin
          refill_due = 1'b0;
          fill_all('0);
        end
        domain = chance(85) ? active[below(6)] : below(DOMAINS);
        choice = below(1000);
        if (choice < 480) begin
          random_check(domain);
        end else if (choice < 580) begin
          cycle(idle_slot());
        end else if (choice < 690) begin
          probe(domain, below(SLICE_ENTRIES));
        end else if (choice < 950) begin
          random_write(domain, below(3));
        end else if (choice < 965) begin
          move_outside_base(domain, chance(50) ? 0 : clip(anchors[below(4)] + random_span()));
        end else if (choice < 975) begin
          fill_row(domain, chance(70) ? '0 : stored_form(2'(below(4)), random_granule(), below(2), below(2), 1'b0, 1'b0));
        end else if (choice < 985) begin
          random_upset(domain);
        end else begin
          repeat (2 + below(6)) begin
            random_check(domain);
          end
        end
      end
    endtask

    task setup_random();
      anchors[0] = random_granule() & ~longint'(64'hffff);
      anchors[1] = random_granule();
      anchors[2] = longint'(below(4096));
      anchors[3] = GRANULE_TOP - below(4096);
      for (int k = 0; k < 6; k++) begin
        active[k] = below(DOMAINS);
      end
      for (int domain = 0; domain < DOMAINS; domain++) begin
        outside_base[domain] = 0;
        for (int index = 0; index < SLICE_ENTRIES; index++) begin
          stored[domain][index] = '0;
        end
      end
    endtask

    // every position in every mode, both ends of its range
    task sweep_position(int domain, int index);
      longint block;
      int sizes [5] = '{0, 1, 3, 8, 20};
      block = longint'(index + 1) <<< 30;

      // NA4
      write_entry(domain, index, MODE_NA4, block + 5, 1'b1, 1'b0, 1'b0);
      check_edges(domain, block + 5, block + 5);

      // NAPOT sizes, then the whole space
      foreach (sizes[k]) begin
        write_entry(domain, index, MODE_NAPOT, napot_addr(block, sizes[k]), k % 2, 1'b1, 1'b0);
        check_edges(domain, block, block + (64'sd1 <<< (sizes[k] + 1)) - 1);
      end
      write_entry(domain, index, MODE_NAPOT, napot_addr(block, GRANULE_W - 1), 1'b1, 1'b1, 1'b0);
      check_edges(domain, 0, GRANULE_TOP);
      write_entry(domain, index, MODE_NAPOT, GRANULE_TOP, 1'b0, 1'b1, 1'b0);
      check_edges(domain, 0, GRANULE_TOP);

      // TOR on the entry before, whatever its mode
      if (index == 0) begin
        move_outside_base(domain, block);
      end else begin
        write_entry(domain, index - 1, MODE_OFF, block, 1'b1, 1'b1, 1'b0);
      end
      write_entry(domain, index, MODE_TOR, block + 100, 1'b1, 1'b0, 1'b0);
      check_edges(domain, block, block + 99);

      // TOR with nonempty 0
      write_entry(domain, index, MODE_TOR, block, 1'b1, 1'b1, 1'b0);
      check_edges(domain, block - 8, block + 8);

      // OFF, then locked
      write_entry(domain, index, MODE_OFF, block + 5, 1'b1, 1'b1, 1'b0);
      check_edges(domain, block + 5, block + 5);
      write_entry(domain, index, MODE_NA4, block + 7, 1'b0, 1'b1, 1'b1);
      check_edges(domain, block + 7, block + 7);
      probe(domain, index);

      // locked entries stay, so the row goes back to zero by a fill
      fill_row(domain, '0);
      move_outside_base(domain, 0);
      check(domain, 0, GRANULE_TOP, 1'b0);
    endtask

    // lowest overlapping entry wins; every other entry covers the same block
    task sweep_priority(int domain);
      longint block;
      block = longint'(64'h1234_5678_0000);
      fill_row(domain, '0);
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        if (index % 3 == 1) begin
          write_entry(domain, index, MODE_NA4, block + 3, index % 2, (index / 2) % 2, 1'b0);
        end else begin
          write_entry(domain, index, MODE_NAPOT, napot_addr(block, index), (index / 2) % 2, index % 2, 1'b0);
        end
      end
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        check_edges(domain, block + 3, block + 3);
        check(domain, block, block + 7, 1'b0);
        write_entry(domain, index, MODE_OFF, block, 1'b1, 1'b1, 1'b0);
      end
      fill_row(domain, '0);
    endtask

    // pairs back to back on one row, with a check and probes right behind
    task sweep_pairs(int domain);
      longint block;
      block = longint'(64'h0abc_0000_0000);
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          write_entry(domain, LANES * stage + lane, MODE_TOR, block + 16 * (LANES * stage + lane + 1), lane % 2, 1'b1, 1'b0);
        end
        check(domain, block + 16 * LANES * stage + 3, block + 16 * LANES * stage + 3, 1'b1);
        for (int lane = 0; lane < LANES; lane++) begin
          probe(domain, LANES * stage + lane);
        end
      end
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        check_edges(domain, block + 16 * index, block + 16 * index + 15);
      end
      for (int index = SLICE_ENTRIES - 1; index >= 0; index--) begin
        write_entry(domain, index, MODE_NA4, block + 16 * index, 1'b1, 1'b1, 1'b0);
        probe(domain, index);
        check(domain, block + 16 * index, block + 16 * index, 1'b0);
      end
      fill_row(domain, '0);
    endtask

    // a parity error in each position: no overlap there, and the parity flag
    task sweep_parity(int domain);
      longint block;
      block = longint'(64'h0000_7700_0000);
      fill_row(domain, '0);
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        write_entry(domain, index, MODE_NA4, block + 4 * index, 1'b1, 1'b1, 1'b0);
      end
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        upset(domain, index, E_PARITY);
        check(domain, block + 4 * index, block + 4 * index, 1'b1);
        check(domain, block, block + 4 * SLICE_ENTRIES, 1'b0);
        probe(domain, index);
        upset(domain, index, 2);
        check(domain, block + 4 * index + 4, block + 4 * index + 4, 1'b1);
        upset(domain, index, E_PARITY);
        check(domain, block + 4 * index, block + 4 * index + 4, 1'b0);
        upset(domain, index, 2);
        check(domain, block + 4 * index, block + 4 * index, 1'b1);
        probe(domain, index);
      end
      upset(domain, 0, E_LOCK_COPY);
      write_entry(domain, 0, MODE_NA4, block, 1'b0, 1'b0, 1'b0);
      check(domain, block, block, 1'b0);
      fill_row(domain, '0);
      check(domain, 0, GRANULE_TOP, 1'b0);
    endtask

    task run_directed();
      reset_at = 1;
      check(0, 0, GRANULE_TOP, 1'b0);
      refill_due = 1'b0;
      fill_all('0);
      check(DOMAINS - 1, 0, GRANULE_TOP, 1'b0);
      check(DOMAINS - 1, 0, 0, 1'b1);
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        probe(DOMAINS - 1, index);
        probe(0, index);
      end
      for (int index = 0; index < SLICE_ENTRIES; index++) begin
        sweep_position(5, index);
      end
      sweep_priority(6);
      sweep_pairs(8);
      sweep_parity(9);
      idle(20);
      random_traffic(600);
    endtask

    task run_random();
      reset_at = 1;
      random_traffic(20000);
    endtask

    // resets in the middle of an entry write or between slots, each followed by a refill
    task run_reset_test();
      reset_at = 1;
      while (resets_done < 12) begin
        if (chance(50)) begin
          reset_at = edge_count + 20 + below(300);
          while (reset_at >= 0) begin
            random_traffic(1);
          end
        end else begin
          random_traffic(20 + below(300));
          run_reset();
          case (below(4))
            0: begin
              refill_due = 1'b0;
              fill_all('0);
            end
            1: random_check(active[below(6)]);
            2: probe(active[below(6)], below(SLICE_ENTRIES));
            default: cycle(idle_slot());
          endcase
        end
      end
      random_traffic(300);
    endtask

    task run();
      if ($value$plusargs("test=%s", test_name)) begin
      end
      if ($value$plusargs("seed=%d", seed)) begin
      end
      verbose = $test$plusargs("verbose");
      if ($value$plusargs("period_ns=%f", period_ns)) begin
      end
      settle_ns = period_ns / 4.0;
      random_state = 64'(seed) * 64'h2545_f491_4f6c_dd1d;
      forget_rows();
      setup_random();
      #(0.1);
      find_srams();
      case (test_name)
        "directed": run_directed();
        "random": run_random();
        "reset": run_reset_test();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      idle(DUE + 2);
      if (buses_compared == 0 || entries_compared == 0) begin
        fail("no result was compared");
      end
      $display("checks %0d (bus compared %0d), reads %0d (entry compared %0d), resets %0d, upsets %0d, edges %0d",
               checks_seen, buses_compared, reads_seen, entries_compared, resets_done, upsets_done, edge_count);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage

module iopmp_slice_tb;

  import iopmp_pkg::*;
  import iopmp_slice_tb_pkg::*;

  iopmp_slice_tb_bus bus ();
  iopmp_slice_tb_runner runner;

  // slice inputs from registers, as from the spine's broadcast registers
  // inputs changed on the falling edge reached the clock gates a cycle late, and inputs driven
  // straight from the runner left some nets of the mutant runs' flattened slice unevaluated
  logic reset = 1'b1;
  logic check_valid = 1'b0;
  logic [DOMAIN_W-1:0] check_domain = '0;
  logic [GRANULE_W-1:0] check_first = '0;
  logic [GRANULE_W-1:0] check_last = '0;
  logic check_write = 1'b0;
  logic [1:0] entry_op = OP_NONE;
  logic [SLICE_INDEX_W-1:0] entry_index = '0;
  logic [ENTRY_W-1:0] entry_data = '0;
  logic scan_in = 1'b0;

  always_ff @(posedge bus.clk) begin
    reset <= bus.reset;
    check_valid <= bus.check_valid;
    check_domain <= bus.check_domain;
    check_first <= bus.check_first;
    check_last <= bus.check_last;
    check_write <= bus.check_write;
    entry_op <= bus.entry_op;
    entry_index <= bus.entry_index;
    entry_data <= bus.entry_data;
    scan_in <= bus.scan_in;
  end

  iopmp_slice dut (
    .clk(bus.clk),
    .reset(reset),
    .check_valid(check_valid),
    .check_domain(check_domain),
    .check_first(check_first),
    .check_last(check_last),
    .check_write(check_write),
    .entry_op(entry_op),
    .entry_index(entry_index),
    .entry_data(entry_data),
    .result_valid(bus.result_valid),
    .result_head(bus.result_head),
    .result_carry(bus.result_carry),
    .result_lanes(bus.result_lanes),
    .result_parity(bus.result_parity),
    .result_tail(bus.result_tail),
    .result_entry_valid(bus.result_entry_valid),
    .result_entry(bus.result_entry),
    .scan_en(bus.scan_en),
    .scan_in(scan_in),
    .scan_out(bus.scan_out)
  );

  // clock and watchdog
  real period_ns = 0.937;
  real clk_high;
  real clk_low;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_high = real'(longint'(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low = period_ns - clk_high;
    fork
      forever begin
        #(clk_low) bus.clk = 1'b1;
        #(clk_high) bus.clk = 1'b0;
      end
      begin
        #(WATCHDOG_CYCLES * period_ns);
        $display("BENCH FAIL watchdog: the run did not finish in %0d cycles", WATCHDOG_CYCLES);
        $error("watchdog");
        $finish;
      end
    join
  end

  initial begin
    runner = new();
    runner.bus = bus;
    runner.run();
  end

endmodule
