// Pending install table

module lnk_pending_table
  import lnk_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,

  // far end's headers
  input  logic                  hdr_valid,
  input  logic [3:0]            hdr_epoch,
  input  logic                  nak_start,
  input  logic                  replay_done,

  // issue side
  output logic                  perm_ok,
  input  logic                  perm_grant,
  output logic                  inv_valid,
  output logic [5:0]            inv_set,
  output logic [1:0]            inv_way,
  output logic [ENTRY_BITS-1:0] inv_entry,
  input  logic                  inv_issue,

  // compress side
  input  logic [5:0]            check_set,
  input  logic [1:0]            check_way,
  output logic                  listed,
  input  logic                  perm_return,
  input  logic                  install_valid,
  output logic                  install_live,
  output logic [3:0]            open_epoch,
  input  logic                  inv_done_valid,
  input  logic [ENTRY_BITS-1:0] inv_done_entry,
  input  logic                  inv_done
);

  localparam int COUNT_BITS = ENTRY_BITS + 1;
  localparam int LEAVES = 1 << ENTRY_BITS;
  localparam int FLIGHT_BITS = 3;
  localparam int EPOCH_LIMIT = 15;

  logic                  entry_valid  [PENDING_DEPTH];
  logic                  entry_rolled [PENDING_DEPTH];
  logic                  entry_busy   [PENDING_DEPTH];
  logic [5:0]            entry_set    [PENDING_DEPTH];
  logic [1:0]            entry_way    [PENDING_DEPTH];
  logic [3:0]            entry_epoch  [PENDING_DEPTH];
  logic                  entry_commit [PENDING_DEPTH];

  logic [3:0]             committed;
  logic [3:0]             committed_next;
  logic                   window;
  logic                   window_now;
  logic [FLIGHT_BITS-1:0] in_flight;

  logic [3:0]             commit_span;
  logic [3:0]             open_span;
  logic [3:0]             outstanding;
  logic                   commit;
  logic [COUNT_BITS-1:0]  valid_count;
  logic [COUNT_BITS-1:0]  count_tree [2*LEAVES-1];

  logic [PENDING_DEPTH-1:0] free_vector;
  logic [PENDING_DEPTH-1:0] free_pick;
  logic [PENDING_DEPTH-1:0] inv_vector;
  logic [PENDING_DEPTH-1:0] inv_pick;

  // accept the header's epoch when it lies in T+1 to O-1
  assign commit_span = hdr_epoch - committed - 4'd1;
  assign open_span = open_epoch - committed - 4'd1;
  assign commit = hdr_valid & (commit_span < open_span);
  assign committed_next = commit ? hdr_epoch : committed;

  always_comb begin
    logic [3:0] age;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      age = entry_epoch[i] - committed - 4'd1;
      entry_commit[i] = commit & entry_valid[i] & ~entry_rolled[i] & (age <= commit_span);
    end
  end

  // installs from the NAK to the end of its replay are rolled back at once
  assign window_now = window | nak_start;
  assign install_live = ~window_now;

  // search the table for the lookup's way
  always_comb begin
    listed = 1'b0;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      listed = listed | (entry_valid[i] & (entry_set[i] == check_set) & (entry_way[i] == check_way));
    end
  end

  // pick the lowest free entry and the lowest entry waiting for its
  // invalidate, with a balanced search in place of a priority chain
  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      free_vector[i] = ~entry_valid[i];
      inv_vector[i] = entry_valid[i] & entry_rolled[i] & ~entry_busy[i];
    end
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      free_pick[i] = free_vector[i] & ~(|(free_vector & PENDING_DEPTH'((1 << i) - 1)));
      inv_pick[i] = inv_vector[i] & ~(|(inv_vector & PENDING_DEPTH'((1 << i) - 1)));
    end
  end

  assign inv_valid = |inv_vector;

  always_comb begin
    inv_entry = '0;
    inv_set = '0;
    inv_way = '0;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      inv_entry = inv_entry | (inv_pick[i] ? ENTRY_BITS'(i) : '0);
      inv_set = inv_set | (inv_pick[i] ? entry_set[i] : '0);
      inv_way = inv_way | (inv_pick[i] ? entry_way[i] : '0);
    end
  end

  // grant permission while entries and epochs both have room
  // count the entries with an adder tree
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      count_tree[LEAVES - 1 + i] = '0;
    end
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      count_tree[LEAVES - 1 + i] = COUNT_BITS'(entry_valid[i]);
    end
    for (int n = LEAVES - 2; n >= 0; n--) begin
      count_tree[n] = count_tree[2*n + 1] + count_tree[2*n + 2];
    end
  end

  assign valid_count = count_tree[0];
  assign outstanding = open_epoch - committed;
  assign perm_ok = ~window_now
                   & ((valid_count + COUNT_BITS'(in_flight)) < COUNT_BITS'(PENDING_DEPTH))
                   & ((5'(outstanding) + 5'(in_flight)) < 5'(EPOCH_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      committed <= '0;
      open_epoch <= 4'd1;
      window <= 1'b0;
      in_flight <= '0;
    end else begin
      committed <= committed_next;
      if (nak_start) begin
        open_epoch <= committed_next + 4'd1;
      end else if (install_valid && install_live) begin
        open_epoch <= open_epoch + 4'd1;
      end
      window <= nak_start | (window & ~replay_done);
      in_flight <= in_flight + FLIGHT_BITS'(perm_grant) - FLIGHT_BITS'(perm_return);
    end
  end

  for (genvar i = 0; i < PENDING_DEPTH; i++) begin : g_entry
    logic allocate;
    logic done_here;

    assign allocate = install_valid & free_pick[i];
    assign done_here = inv_done_valid & (inv_done_entry == ENTRY_BITS'(i));

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        entry_valid[i] <= 1'b0;
        entry_rolled[i] <= 1'b0;
        entry_busy[i] <= 1'b0;
      end else if (allocate) begin
        entry_valid[i] <= 1'b1;
        entry_rolled[i] <= ~install_live;
        entry_busy[i] <= 1'b0;
      end else begin
        if (entry_commit[i] || (done_here && inv_done)) begin
          entry_valid[i] <= 1'b0;
        end
        if (nak_start && entry_valid[i] && !entry_commit[i]) begin
          entry_rolled[i] <= 1'b1;
        end
        if (inv_issue && inv_entry == ENTRY_BITS'(i)) begin
          entry_busy[i] <= 1'b1;
        end else if (done_here) begin
          entry_busy[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_set[i] <= check_set;
        entry_way[i] <= check_way;
        entry_epoch[i] <= open_epoch;
      end
    end
  end

endmodule
