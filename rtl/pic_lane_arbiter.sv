module pic_lane_arbiter
  import pic_pkg::*;
(
  input  logic                                           clk_core,
  input  logic                                           rst_n,

  // bank requests
  input  logic                                           lookup_valid,
  input  logic [BANK_W-1:0]                              lookup_bank,
  input  logic [REWRITE_PIPELINES-1:0][BANKS-1:0]        through_ready,
  input  logic [REWRITE_PIPELINES-1:0][BANKS-1:0]        own_ready,
  input  logic [BANKS-1:0]                               read_ready,
  input  logic [BANKS-1:0]                               drain_ready,
  input  logic                                           table_read,
  input  logic [BANK_W-1:0]                              table_bank,

  // bank grants
  output logic [BANKS-1:0]                               grant_lookup,
  output logic [BANKS-1:0]                               grant_read,
  output logic [BANKS-1:0]                               grant_through,
  output logic [BANKS-1:0]                               grant_drain,
  output logic [BANKS-1:0]                               grant_table,
  output logic [BANKS-1:0][REWRITE_PIPELINES-1:0]        claimant,
  output logic [REWRITE_PIPELINES-1:0]                   pipeline_read,
  output logic [REWRITE_PIPELINES-1:0][BANK_W-1:0]       pipeline_bank
);

  logic [BANK_W-1:0]                              rotation;
  logic [REWRITE_PIPELINES-1:0][BANKS-1:0]        claim_bank;
  logic [BANKS-1:0]                               lookup_taken;
  logic [BANKS-1:0]                               claimed;
  logic [BANKS-1:0]                               used;
  logic [REWRITE_PIPELINES-1:0]                   granted;
  logic [REWRITE_PIPELINES-1:0][BANK_W-1:0]       claim;
  logic [REWRITE_PIPELINES-1:0]                   claim_granted;
  logic [REWRITE_PIPELINES-1:0][BANKS-1:0]        work;
  logic [REWRITE_PIPELINES-1:0][BANKS-1:0]        free;
  logic [REWRITE_PIPELINES-1:0][BANKS-1:0]        choice;
  logic [REWRITE_PIPELINES-1:0][BANKS-1:0]        fallback;
  logic [BANK_W-1:0]                              candidate;
  logic                                           chosen;
  logic [BANKS-1:0]                               fallback_taken;

  // the claims of the next cycle are decoded into registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rotation <= '0;
      for (int k = 0; k < REWRITE_PIPELINES; k++) begin
        claim_bank[k] <= BANKS'(1) << k;
      end
    end else begin
      rotation <= rotation + 1'b1;
      for (int k = 0; k < REWRITE_PIPELINES; k++) begin
        claim_bank[k] <= {claim_bank[k][BANKS-2:0], claim_bank[k][BANKS-1]};
      end
    end
  end

  // the pipeline whose first claim each bank is, from the registers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < REWRITE_PIPELINES; k++) begin
        claimant[b][k] = claim_bank[k][b];
      end
    end
  end

  assign lookup_taken = lookup_valid ? (BANKS'(1) << lookup_bank) : '0;

  // first claims, on distinct banks
  always_comb begin
    claimed = '0;
    for (int k = 0; k < REWRITE_PIPELINES; k++) begin
      claim[k] = rotation + BANK_W'(k);
      work[k] = through_ready[k] | own_ready[k] | read_ready;
      claim_granted[k] = (claim_bank[k] & work[k] & ~lookup_taken) != '0;
      if (claim_granted[k]) begin
        claimed = claimed | claim_bank[k];
      end
    end
  end

  // A pipeline without its claim picks a free bank where it has work, its own finished group first and
  // then the next bank after its claim. All pick at once. A bank picked twice goes to the finished group,
  // else to the lowest pipeline.
  always_comb begin
    candidate = '0;
    for (int k = 0; k < REWRITE_PIPELINES; k++) begin
      free[k] = claim_granted[k] ? '0 : (work[k] & ~claimed & ~lookup_taken);
      choice[k] = '0;
      chosen = 1'b0;
      if ((free[k] & through_ready[k]) != '0) begin
        choice[k] = free[k] & through_ready[k];
        chosen = 1'b1;
      end
      for (int offset = 1; offset < BANKS; offset++) begin
        candidate = claim[k] + BANK_W'(offset);
        if (free[k][candidate] && !chosen) begin
          choice[k][candidate] = 1'b1;
          chosen = 1'b1;
        end
      end
    end
  end

  always_comb begin
    fallback = '0;
    fallback_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < REWRITE_PIPELINES; k++) begin
        if (choice[k][b] && through_ready[k][b]) begin
          fallback[k][b] = 1'b1;
          fallback_taken[b] = 1'b1;
        end
      end
      for (int k = 0; k < REWRITE_PIPELINES; k++) begin
        if (choice[k][b] && !fallback_taken[b]) begin
          fallback[k][b] = 1'b1;
          fallback_taken[b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    used = lookup_taken | claimed | fallback_taken;
    for (int k = 0; k < REWRITE_PIPELINES; k++) begin
      granted[k] = claim_granted[k] || (fallback[k] != '0);
      pipeline_bank[k] = claim[k];
      for (int b = 0; b < BANKS; b++) begin
        if (fallback[k][b]) begin
          pipeline_bank[k] = BANK_W'(b);
        end
      end
    end
  end

  // operation in the granted bank
  always_comb begin
    grant_read = '0;
    grant_through = '0;
    grant_drain = '0;
    grant_table = '0;
    pipeline_read = '0;

    for (int k = 0; k < REWRITE_PIPELINES; k++) begin
      if (granted[k]) begin
        if (through_ready[k][pipeline_bank[k]]) begin
          grant_through[pipeline_bank[k]] = 1'b1;
        end else if (own_ready[k][pipeline_bank[k]]) begin
          grant_drain[pipeline_bank[k]] = 1'b1;
        end else begin
          grant_read[pipeline_bank[k]] = 1'b1;
          pipeline_read[k] = 1'b1;
        end
      end
    end

    // cycles nobody else uses go to table reads, then to write-backs
    for (int b = 0; b < BANKS; b++) begin
      if (!used[b]) begin
        if (table_read && (table_bank == BANK_W'(b))) begin
          grant_table[b] = 1'b1;
        end else if (drain_ready[b]) begin
          grant_drain[b] = 1'b1;
        end
      end
    end
  end

  assign grant_lookup = lookup_taken;

endmodule
