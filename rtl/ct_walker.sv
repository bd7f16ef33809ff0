// Walker: visits the sets in turn and invalidates the expired and drained entries it finds.
// A visit reads its set in a cycle where no lookup uses that bank and the next edge loads no
// lookup into the liveness register, checks the set in the cycle after its data is loaded (never
// an S4 cycle), and writes the ways to remove in a later free cycle. A visit meeting a lookup
// of its set in flight, or seeing one read the set before its write, is dropped, because that
// lookup cleans the set itself. The sweep after a drain event counts the visits read after it.
module ct_walker #(
  parameter int PENDING_WAYS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         clearing,
  input  logic                         cfg_walk,
  input  logic                         frame_end,
  input  logic [1:0]                   bank_busy,
  // lookups in flight
  input  logic                         lookup_read,
  input  logic                         s1_busy,
  input  logic [8:0]                   s1_set,
  input  logic                         decide_valid,
  input  logic                         decide_write,
  input  logic [8:0]                   decide_set,
  input  logic                         read_allowed,
  // set read and its liveness
  input  logic [PENDING_WAYS-1:0]      read_valid,
  input  logic [PENDING_WAYS-1:0]      expired,
  input  logic [PENDING_WAYS-1:0]      drained,
  output logic                         walk_data,
  // drain events
  input  logic                         event_pending,
  input  logic                         restart,
  // memory access
  output logic                         walk_read,
  output logic                         walk_write,
  output logic [8:0]                   walk_set,
  output logic [PENDING_WAYS-1:0]      walk_mask,
  output logic [2:0]                   walk_timeouts,
  output logic [2:0]                   walk_drain_removals,
  // sweep and frame requests
  output logic                         sweep_active,
  output logic                         sweep_end,
  output logic                         steal_due
);
  typedef enum logic [1:0] {
    WALK_READ,
    WALK_DATA,
    WALK_EVAL,
    WALK_WRITE
  } walk_state_t;

  walk_state_t             state;
  logic [PENDING_WAYS-1:0] held_valid;
  logic [PENDING_WAYS-1:0] remove;
  logic                    spoiled;
  logic                    counted;
  logic [9:0]              remaining;
  logic [6:0]              idle_frames;
  logic                    want;
  logic                    conflict;
  logic                    clean_conflict;
  logic                    decide_stale;
  logic                    bank_free;
  logic                    cancel;
  logic                    visit_done;
  logic                    visit_counts;
  logic                    counted_done;
  logic [2:0]              timeout_count;
  logic [2:0]              drain_count;

  assign want = !clearing && (cfg_walk || sweep_active);
  assign conflict = (s1_busy && s1_set == walk_set) || ((decide_valid || decide_write) && decide_set == walk_set);
  assign clean_conflict = (s1_busy && s1_set == walk_set) || ((decide_valid || (decide_write && !decide_stale)) && decide_set == walk_set);
  assign bank_free = !bank_busy[walk_set[8]];

  // A lookup whose S4 came before the latest restart may have missed that event's drain bit, yet
  // a drop in the second S5 cycle of a three-cycle frame would count. The visit waits for that
  // write instead and checks the set itself.
  always_ff @(posedge clk) begin
    if (rst || decide_valid) begin
      decide_stale <= 1'b0;
    end
    else if (restart) begin
      decide_stale <= 1'b1;
    end
  end

  // visit steps
  assign cancel = state == WALK_READ && want && clean_conflict;
  assign walk_read = state == WALK_READ && want && !conflict && bank_free && read_allowed;
  assign walk_data = state == WALK_DATA;
  assign remove = held_valid & (expired | drained);
  assign walk_write = state == WALK_WRITE && !spoiled && walk_mask != '0 && bank_free;

  always_comb begin
    visit_done = 1'b0;
    case (state)
      WALK_READ:  visit_done = cancel;
      WALK_EVAL:  visit_done = spoiled;
      WALK_WRITE: visit_done = spoiled || walk_mask == '0 || bank_free;
      default:    visit_done = 1'b0;
    endcase
  end

  always_comb begin
    timeout_count = 3'd0;
    drain_count = 3'd0;
    for (int w = 0; w < PENDING_WAYS; w++) begin
      timeout_count = timeout_count + 3'(held_valid[w] && expired[w] && !drained[w]);
      drain_count = drain_count + 3'(held_valid[w] && drained[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_READ;
      walk_set <= '0;
      spoiled <= 1'b0;
    end
    else begin
      case (state)
        WALK_READ: begin
          if (walk_read) begin
            state <= WALK_DATA;
          end
        end
        WALK_DATA: begin
          state <= WALK_EVAL;
        end
        WALK_EVAL: begin
          if (visit_done) begin
            state <= WALK_READ;
          end
          else begin
            state <= WALK_WRITE;
          end
        end
        default: begin
          if (visit_done) begin
            state <= WALK_READ;
          end
        end
      endcase
      if (visit_done) begin
        walk_set <= walk_set + 9'd1;
      end
      if (walk_read) begin
        spoiled <= 1'b0;
      end
      else if (lookup_read && s1_set == walk_set) begin
        spoiled <= 1'b1;
      end
    end
  end

  // held set
  always_ff @(posedge clk) begin
    if (state == WALK_DATA) begin
      held_valid <= read_valid;
    end
    if (state == WALK_EVAL) begin
      walk_mask <= remove;
      walk_timeouts <= timeout_count;
      walk_drain_removals <= drain_count;
    end
  end

  // sweep
  assign visit_counts = state == WALK_READ || counted;
  assign counted_done = visit_done && visit_counts && !restart;
  assign sweep_active = remaining != 10'd0 || event_pending || restart;

  // The drain bits clear one cycle after the last visit, to keep the liveness check off their
  // clear path. A bit set by an event in that cycle survives the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      counted <= 1'b0;
      remaining <= '0;
      sweep_end <= 1'b0;
    end
    else begin
      sweep_end <= counted_done && remaining == 10'd1 && !event_pending;
      if (restart) begin
        counted <= 1'b0;
      end
      else if (walk_read) begin
        counted <= 1'b1;
      end
      if (restart) begin
        remaining <= 10'd512;
      end
      else if (counted_done && remaining != 10'd0) begin
        remaining <= remaining - 10'd1;
      end
    end
  end

  // frame taken for the walker
  assign steal_due = cfg_walk && !sweep_active && idle_frames == 7'd64;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_frames <= '0;
    end
    else if (visit_done || (frame_end && steal_due)) begin
      idle_frames <= '0;
    end
    else if (frame_end && idle_frames != 7'd64) begin
      idle_frames <= idle_frames + 7'd1;
    end
  end
endmodule
