package iopmp_model;

  import iopmp_pkg::*;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic write;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0] tag;
  } request_t;

  typedef struct packed {
    logic allow;
    logic [FAULT_W-1:0] fault;
  } result_t;

  typedef struct packed {
    logic error;
    logic [RING_DATA_W-1:0] data;
  } ring_result_t;

  // what one ring write changes at its commit
  typedef struct packed {
    logic entry_valid;
    logic [DOMAIN_W-1:0] domain;
    logic [INDEX_W-1:0] index;
    logic [ENTRY_W-1:0] value;
    logic next_valid;
    logic [ENTRY_W-1:0] next_value;
    logic source_valid;
    logic [SOURCE_W-1:0] source;
    logic [DOMAIN_W:0] row;
    logic clear_overrun;
  } change_t;

  typedef struct packed {
    logic illegal;
    logic [GRANULE_W-1:0] first;
    logic [GRANULE_W-1:0] last;
  } range_t;

  localparam logic [GRANULE_W-1:0] GRANULE_ONES = '1;
  localparam int PAGE_SHIFT = 12;

  function automatic bit parity_error(logic [ENTRY_W-1:0] value);
    return ^value;
  endfunction

  function automatic range_t burst_range(request_t request);
    range_t range;
    logic [ADDR_W:0] beat;
    logic [ADDR_W:0] total;
    logic [ADDR_W:0] first;
    logic [ADDR_W:0] last;
    beat = (ADDR_W + 1)'(1) << request.size;
    total = (ADDR_W + 1)'(request.len + 1) << request.size;
    first = {1'b0, request.addr} & ~(beat - 1);
    last = first + total - 1;
    range.illegal = 1'b0;
    case (request.burst)
      BURST_FIXED: begin
        last = first + beat - 1;
      end
      // the carry bit takes part, so a burst past the top of the space leaves its page as well
      BURST_INCR: begin
        range.illegal = first[ADDR_W:PAGE_SHIFT] != last[ADDR_W:PAGE_SHIFT];
      end
      BURST_WRAP: begin
        range.illegal = !(request.len inside {8'd1, 8'd3, 8'd7, 8'd15}) || (({1'b0, request.addr} & (beat - 1)) != 0);
        first = {1'b0, request.addr} & ~(total - 1);
        last = first + total - 1;
      end
      default: begin
        range.illegal = 1'b1;
      end
    endcase
    range.first = first[ADDR_W-1:2];
    range.last = last[ADDR_W-1:2];
    return range;
  endfunction

  // stored form of a written entry
  function automatic logic [ENTRY_W-1:0] stored_entry(logic [RING_DATA_W-1:0] data, bit nonempty);
    logic [ENTRY_W-1:0] value;
    value = '0;
    value[E_LOCK:0] = data[E_LOCK:0];
    value[E_LOCK_COPY] = data[E_LOCK];
    value[E_NONEMPTY] = nonempty;
    value[E_PARITY] = ^value[E_PARITY-1:0];
    return value;
  endfunction

  function automatic logic [ENTRY_W-1:0] make_entry(logic [1:0] mode, logic [GRANULE_W-1:0] addr, bit read, bit write, bit lock);
    logic [ENTRY_W-1:0] data;
    data = '0;
    data[GRANULE_W-1:0] = addr;
    data[E_MODE_LSB+:2] = mode;
    data[E_READ] = read;
    data[E_WRITE] = write;
    data[E_LOCK] = lock;
    return data;
  endfunction

  class iopmp_reference;

    logic [ENTRY_W-1:0] entry [DOMAINS][ENTRIES];
    logic [DOMAIN_W:0] source_row [SOURCES];
    bit main_ready;
    bit overrun;

    function new();
      clear();
      main_ready = 1'b0;
      overrun = 1'b0;
    endfunction

    function void clear();
      for (int domain = 0; domain < DOMAINS; domain++) begin
        for (int index = 0; index < ENTRIES; index++) begin
          entry[domain][index] = '0;
        end
      end
      for (int source = 0; source < SOURCES; source++) begin
        source_row[source] = '0;
      end
    endfunction

    // main reset: cleared at once, ready again when the walk ends
    function void main_reset();
      clear();
      main_ready = 1'b0;
    endfunction

    function void walk_done();
      main_ready = 1'b1;
    endfunction

    function void ring_reset();
      overrun = 1'b0;
    endfunction

    function void note_overrun();
      overrun = 1'b1;
    endfunction

    function void flip(int domain, int index, int bit_index);
      entry[domain][index][bit_index] = ~entry[domain][index][bit_index];
    endfunction

    function bit domain_parity_error(int domain);
      for (int index = 0; index < ENTRIES; index++) begin
        if (parity_error(entry[domain][index])) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // granules of one entry as [low, high], empty when has is 0
    function void granules(int domain, int index, output bit has, output logic [GRANULE_W-1:0] low, output logic [GRANULE_W-1:0] high);
      logic [ENTRY_W-1:0] value;
      logic [GRANULE_W-1:0] addr;
      logic [GRANULE_W-1:0] base;
      logic [GRANULE_W-1:0] mask;
      int ones;
      value = entry[domain][index];
      addr = value[GRANULE_W-1:0];
      has = 1'b0;
      low = '0;
      high = '0;
      case (value[E_MODE_LSB+:2])
        MODE_TOR: begin
          base = (index == 0) ? '0 : entry[domain][index-1][GRANULE_W-1:0];
          has = value[E_NONEMPTY] && (base < addr);
          low = base;
          high = addr - 1;
        end
        MODE_NA4: begin
          has = 1'b1;
          low = addr;
          high = addr;
        end
        MODE_NAPOT: begin
          ones = 0;
          while (ones < GRANULE_W && addr[ones]) begin
            ones++;
          end
          has = 1'b1;
          if (ones >= GRANULE_W - 1) begin
            low = '0;
            high = GRANULE_ONES;
          end else begin
            mask = (GRANULE_W)'((64'd1 << (ones + 1)) - 1);
            low = addr & ~mask;
            high = addr | mask;
          end
        end
        default: begin
          has = 1'b0;
        end
      endcase
    endfunction

    function result_t check(request_t request);
      result_t result;
      range_t range;
      logic [DOMAIN_W:0] row;
      int domain;
      bit has;
      logic [GRANULE_W-1:0] low;
      logic [GRANULE_W-1:0] high;
      bit permit;
      row = source_row[request.source];
      range = burst_range(request);
      result = '{allow: 1'b0, fault: FAULT_NO_MATCH};
      if (!row[DOMAIN_W]) begin
        result.fault = FAULT_UNMAPPED;
        return result;
      end
      if (range.illegal) begin
        result.fault = FAULT_BURST;
        return result;
      end
      domain = int'(row[DOMAIN_W-1:0]);
      if (domain_parity_error(domain)) begin
        result.fault = FAULT_PARITY;
        return result;
      end
      for (int index = 0; index < ENTRIES; index++) begin
        granules(domain, index, has, low, high);
        if (has && range.first <= high && range.last >= low) begin
          if (!(range.first >= low && range.last <= high)) begin
            result.fault = FAULT_PARTIAL;
            return result;
          end
          permit = request.write ? entry[domain][index][E_WRITE] : entry[domain][index][E_READ];
          if (!permit) begin
            result.fault = FAULT_PERMISSION;
            return result;
          end
          result.allow = 1'b1;
          result.fault = FAULT_NONE;
          return result;
        end
      end
      return result;
    endfunction

    function bit entry_locked(int domain, int index);
      logic [ENTRY_W-1:0] value;
      value = entry[domain][index];
      return value[E_LOCK] || (parity_error(value) && value[E_LOCK_COPY]);
    endfunction

    // whether entry index locks the address of the entry before it
    function bit base_locked(int domain, int index);
      logic [ENTRY_W-1:0] value;
      value = entry[domain][index];
      if (parity_error(value)) begin
        return value[E_LOCK] || value[E_LOCK_COPY];
      end
      return value[E_LOCK] && value[E_MODE_LSB+:2] == MODE_TOR;
    endfunction

    // the response and the change of one access, leaving the state as it is
    function ring_result_t access(bit write, logic [RING_ADDR_W-1:0] addr, logic [RING_DATA_W-1:0] data, output change_t change);
      ring_result_t result;
      int domain;
      int index;
      int source;
      logic [GRANULE_W-1:0] new_addr;
      bit nonempty;
      bit next_nonempty;
      change = '0;
      result = '{error: 1'b0, data: '0};
      if (addr == RING_STATUS) begin
        if (write) begin
          change.clear_overrun = data[1];
        end else begin
          result.data[0] = main_ready;
          result.data[1] = overrun;
        end
        return result;
      end
      if (!main_ready) begin
        result.error = 1'b1;
        return result;
      end
      if (addr[15:14] == RING_ENTRY_BASE[15:14] && !addr[7]) begin
        domain = int'(addr[13:8]);
        index = int'(addr[6:0]);
        if (!write) begin
          result.data = entry[domain][index];
          return result;
        end
        if (entry_locked(domain, index) || (index + 1 < ENTRIES && base_locked(domain, index + 1))) begin
          result.error = 1'b1;
          return result;
        end
        new_addr = data[GRANULE_W-1:0];
        nonempty = (index == 0) ? (new_addr != 0) : (entry[domain][index-1][GRANULE_W-1:0] < new_addr);
        change.entry_valid = 1'b1;
        change.domain = DOMAIN_W'(domain);
        change.index = INDEX_W'(index);
        change.value = stored_entry(data, nonempty);
        if (index + 1 < ENTRIES) begin
          next_nonempty = new_addr < entry[domain][index+1][GRANULE_W-1:0];
          if (next_nonempty != entry[domain][index+1][E_NONEMPTY]) begin
            change.next_valid = 1'b1;
            change.next_value = entry[domain][index+1];
            change.next_value[E_NONEMPTY] = next_nonempty;
            change.next_value[E_PARITY] = ~change.next_value[E_PARITY];
          end
        end
        return result;
      end
      if (addr[15:8] == RING_SOURCE_BASE[15:8]) begin
        source = int'(addr[7:0]);
        if (write) begin
          change.source_valid = 1'b1;
          change.source = SOURCE_W'(source);
          change.row = {data[8], data[DOMAIN_W-1:0]};
        end else begin
          result.data[8] = source_row[source][DOMAIN_W];
          result.data[DOMAIN_W-1:0] = source_row[source][DOMAIN_W-1:0];
        end
        return result;
      end
      result.error = 1'b1;
      return result;
    endfunction

    function void apply(change_t change);
      if (change.entry_valid) begin
        entry[change.domain][change.index] = change.value;
      end
      if (change.next_valid) begin
        entry[change.domain][change.index+1] = change.next_value;
      end
      if (change.source_valid) begin
        source_row[change.source] = change.row;
      end
      if (change.clear_overrun) begin
        overrun = 1'b0;
      end
    endfunction

    // undo holds the contents that apply overwrote
    function change_t undo_of(change_t change);
      change_t undo;
      undo = change;
      if (change.entry_valid) begin
        undo.value = entry[change.domain][change.index];
      end
      if (change.next_valid) begin
        undo.next_value = entry[change.domain][change.index+1];
      end
      if (change.source_valid) begin
        undo.row = source_row[change.source];
      end
      undo.clear_overrun = 1'b0;
      return undo;
    endfunction

    // the check as it would come out after the change
    function result_t check_after(request_t request, change_t change);
      change_t undo;
      result_t result;
      change.clear_overrun = 1'b0;
      undo = undo_of(change);
      apply(change);
      result = check(request);
      apply(undo);
      return result;
    endfunction

  endclass

endpackage
