module iopmp_sequencer
  import iopmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [RING_ADDR_W-1:0] access_addr,
  input  logic [RING_DATA_W-1:0] access_data,
  output logic                   access_done,
  output logic                   access_error,
  output logic [RING_DATA_W-1:0] access_rdata,
  output logic                   slot_valid,
  output logic [2:0]             slot_kind,
  output logic [DOMAIN_W-1:0]    slot_domain,
  output logic [INDEX_W-1:0]     slot_index,
  output logic [ENTRY_W-1:0]     slot_data,
  output logic [SOURCE_W-1:0]    slot_source,
  output logic                   slot_hold,
  input  logic                   slot_issue,
  input  logic                   probe_valid,
  input  logic [ENTRY_W-1:0]     probe_data,
  output logic [SOURCE_W-1:0]    source_read_index,
  input  logic [DOMAIN_W:0]      source_read_row,
  output logic                   main_ready
);

  localparam int SOURCE_VALID = 8;
  localparam logic [RING_ADDR_W-1:0] ENTRY_SPAN = RING_ADDR_W'(DOMAINS << INDEX_W);
  localparam logic [RING_ADDR_W-1:0] SOURCE_SPAN = RING_ADDR_W'(SOURCES);
  localparam logic [INDEX_W-1:0] ENTRY_COUNT = INDEX_W'(ENTRIES);
  localparam logic [INDEX_W-1:0] LAST_ENTRY = INDEX_W'(ENTRIES - 1);
  localparam logic [DOMAIN_W-1:0] LAST_ROW = DOMAIN_W'(DOMAINS - 1);

  // the states that offer slots have a code bit each, which keeps a state decode off the paths through the
  // arbiter's grant and back into the sequencer
  localparam int PROBE_BIT = 2;
  localparam int HOLD_BIT = 3;

  typedef enum logic [3:0] {
    STATE_IDLE        = 4'b0000,
    STATE_DECIDE      = 4'b0001,
    STATE_SOURCE_READ = 4'b0010,
    STATE_PROBE       = 4'b0100,
    STATE_PAIR        = 4'b1000,
    STATE_SOURCE      = 4'b1001
  } state_t;

  state_t state;
  logic [DOMAIN_W-1:0] walk_row;
  logic [1:0] step;
  logic [1:0] result_step;
  logic [1:0] probe_last;
  logic probe_pending;
  logic walking;
  logic [GRANULE_W-1:0] previous_addr;
  logic entry_locked;
  logic [ENTRY_W-1:0] held_entry;
  logic answer_data;
  logic new_nonempty;
  logic new_parity;
  logic next_change;

  logic [RING_ADDR_W-1:0] entry_offset;
  logic [RING_ADDR_W-1:0] source_offset;
  logic entry_hit;
  logic source_hit;
  logic [DOMAIN_W-1:0] domain;
  logic [INDEX_W-1:0] index;
  logic has_previous;
  logic has_next;
  logic [1:0] first_step;
  logic [1:0] last_step;
  logic [GRANULE_W-1:0] new_addr;
  logic probe_locked;
  logic next_locked;
  logic refuse;
  logic nonempty;
  logic next_nonempty;
  logic [ENTRY_W-2:0] new_body;
  logic [ENTRY_W-1:0] new_entry;
  logic [ENTRY_W-1:0] next_rewrite;
  logic [ENTRY_W-1:0] source_word;
  logic last_pair_slot;

  // address decode
  assign entry_offset = access_addr - RING_ENTRY_BASE;
  assign source_offset = access_addr - RING_SOURCE_BASE;
  assign domain = entry_offset[INDEX_W+:DOMAIN_W];
  assign index = entry_offset[INDEX_W-1:0];
  assign entry_hit = entry_offset < ENTRY_SPAN && index < ENTRY_COUNT;
  assign source_hit = source_offset < SOURCE_SPAN;
  assign source_read_index = source_offset[SOURCE_W-1:0];
  assign slot_source = source_offset[SOURCE_W-1:0];

  // probes of entries i-1 to i+1
  // the last probe step is registered when the access starts, which keeps the index decode off the slot valid path
  assign has_previous = index != '0;
  assign has_next = index != LAST_ENTRY;
  assign first_step = access_write && has_previous ? 2'd0 : 2'd1;
  assign last_step = access_write && has_next ? 2'd2 : 2'd1;
  assign probe_locked = probe_data[E_LOCK] || (^probe_data && probe_data[E_LOCK_COPY]);

  // lock rule and range-nonempty bits
  assign new_addr = access_data[E_ADDR_LSB+:GRANULE_W];
  assign next_locked = held_entry[E_MODE_LSB+:2] == MODE_TOR && held_entry[E_LOCK]
                    || ^held_entry && (held_entry[E_LOCK] || held_entry[E_LOCK_COPY]);
  assign refuse = entry_locked || has_next && next_locked;
  assign nonempty = has_previous ? previous_addr < new_addr : new_addr != '0;
  assign next_nonempty = new_addr < held_entry[E_ADDR_LSB+:GRANULE_W];

  // stored entries
  always_comb begin
    new_body = '0;
    new_body[E_LOCK:0] = access_data[E_LOCK:0];
    new_body[E_LOCK_COPY] = access_data[E_LOCK];
  end

  always_comb begin
    new_entry = {new_parity, new_body};
    new_entry[E_NONEMPTY] = new_nonempty;
  end

  // flipping parity with the bit keeps an existing parity error, which a fresh parity would hide
  always_comb begin
    next_rewrite = held_entry;
    next_rewrite[E_NONEMPTY] = !held_entry[E_NONEMPTY];
    next_rewrite[E_PARITY] = !held_entry[E_PARITY];
  end

  always_comb begin
    source_word = '0;
    source_word[SOURCE_VALID] = source_read_row[DOMAIN_W];
    source_word[DOMAIN_W-1:0] = source_read_row[DOMAIN_W-1:0];
  end

  // held_entry keeps entry i+1 of a write or the answer of a read, which stays until the next access
  assign access_rdata = answer_data ? held_entry : '0;

  // slot to the arbiter
  assign last_pair_slot = step[0] && (step[1] || !next_change);
  assign slot_hold = walking || state[HOLD_BIT];
  assign slot_valid = walking || state[HOLD_BIT] || state[PROBE_BIT] && probe_pending;
  assign slot_domain = main_ready ? domain : walk_row;

  always_comb begin
    slot_kind = KIND_PROBE;
    slot_index = index + INDEX_W'(step) - INDEX_W'(1);
    slot_data = new_entry;
    case (state)
      STATE_PAIR: begin
        slot_kind = step[0] ? KIND_WRITE : KIND_READ;
        slot_index = index + INDEX_W'(step[1]);
        if (step[1]) begin
          slot_data = next_rewrite;
        end
      end
      STATE_SOURCE: begin
        slot_kind = KIND_SOURCE;
        slot_data = '0;
        slot_data[DOMAIN_W:0] = {access_data[SOURCE_VALID], access_data[DOMAIN_W-1:0]};
      end
      default: begin
      end
    endcase
    if (!main_ready) begin
      slot_kind = KIND_FILL;
      slot_data = '0;
    end
  end

  // reset walk
  // walking is the inverse of main_ready in a register of its own, because main_ready's fanout put five
  // buffers ahead of the slot valid on its way through the arbiter
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_row <= '0;
      main_ready <= 1'b0;
      walking <= 1'b1;
    end else if (!main_ready && slot_issue) begin
      walk_row <= walk_row + DOMAIN_W'(1);
      main_ready <= walk_row == LAST_ROW;
      walking <= walk_row != LAST_ROW;
    end
  end

  // access steps
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (access_valid && main_ready) begin
            step <= first_step;
            result_step <= first_step;
            probe_last <= last_step;
            probe_pending <= 1'b1;
            if (entry_hit) begin
              state <= STATE_PROBE;
            end else if (source_hit && access_write) begin
              state <= STATE_SOURCE;
            end else if (source_hit) begin
              state <= STATE_SOURCE_READ;
            end else begin
              access_done <= 1'b1;
              access_error <= 1'b1;
              answer_data <= 1'b0;
            end
          end
        end

        // probe_pending holds step <= probe_last, registered, which keeps the compare off the path
        // through the arbiter's grant and back into the sequencer
        STATE_PROBE: begin
          if (slot_issue) begin
            step <= step + 2'd1;
            probe_pending <= step != probe_last;
          end
          if (probe_valid) begin
            result_step <= result_step + 2'd1;
            case (result_step)
              2'd0: previous_addr <= probe_data[E_ADDR_LSB+:GRANULE_W];
              2'd1: entry_locked <= probe_locked;
              default: held_entry <= probe_data;
            endcase
            if (result_step == probe_last) begin
              if (access_write) begin
                state <= STATE_DECIDE;
              end else begin
                state <= STATE_IDLE;
                access_done <= 1'b1;
                access_error <= 1'b0;
                answer_data <= 1'b1;
                held_entry <= probe_data;
              end
            end
          end
        end

        STATE_DECIDE: begin
          step <= 2'd0;
          new_nonempty <= nonempty;
          new_parity <= ^new_body ^ nonempty;
          next_change <= has_next && next_nonempty != held_entry[E_NONEMPTY];
          if (refuse) begin
            state <= STATE_IDLE;
            access_done <= 1'b1;
            access_error <= 1'b1;
            answer_data <= 1'b0;
          end else begin
            state <= STATE_PAIR;
          end
        end

        STATE_PAIR: begin
          if (slot_issue) begin
            step <= step + 2'd1;
            if (last_pair_slot) begin
              state <= STATE_IDLE;
              access_done <= 1'b1;
              access_error <= 1'b0;
              answer_data <= 1'b0;
            end
          end
        end

        // the table's read register was loaded at the end of the idle cycle
        STATE_SOURCE_READ: begin
          state <= STATE_IDLE;
          access_done <= 1'b1;
          access_error <= 1'b0;
          answer_data <= 1'b1;
          held_entry <= source_word;
        end

        STATE_SOURCE: begin
          if (slot_issue) begin
            state <= STATE_IDLE;
            access_done <= 1'b1;
            access_error <= 1'b0;
            answer_data <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
