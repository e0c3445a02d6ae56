// Valid and LRU flip-flops of the two-way descriptor cache.
module dfu_cache_state (
  input  logic       clk,
  input  logic       rst_n,

  // UPDATES
  input  logic       clear_all,
  input  logic       clear,            // fill tag write or set walk
  input  logic [6:0] clear_set,
  input  logic [1:0] clear_ways,
  input  logic       fill_set,         // fill passed every check
  input  logic [6:0] fill_set_set,
  input  logic       fill_set_way,
  input  logic       tag_write,        // fill tag write, the victim becomes most recent
  input  logic [6:0] tag_write_set,
  input  logic       tag_write_way,
  input  logic       hit_touch,
  input  logic [6:0] hit_touch_set,
  input  logic       hit_touch_way,

  // READ PORTS
  input  logic [6:0] lookup_set,
  output logic [1:0] lookup_valid,
  input  logic [15:0] victim_high,     // set bits 6:3, one-hot
  input  logic [7:0] victim_low,       // set bits 2:0, one-hot
  output logic [1:0] victim_valid,
  output logic       victim_lru
);

  logic [127:0][1:0] valid;
  logic [127:0]      lru;              // way to replace next

  // VALID BITS
  for (genvar s = 0; s < 128; s++) begin : g_set
    for (genvar w = 0; w < 2; w++) begin : g_way
      logic cleared;
      logic filled;

      assign cleared = clear && clear_set == 7'(s) && clear_ways[w];
      assign filled = fill_set && fill_set_set == 7'(s) && fill_set_way == 1'(w);

      always_ff @(posedge clk) begin
        if (!rst_n || clear_all || cleared) begin
          valid[s][w] <= 1'b0;
        end else if (filled) begin
          valid[s][w] <= 1'b1;
        end
      end
    end

    // LRU
    always_ff @(posedge clk) begin
      if (tag_write && tag_write_set == 7'(s)) begin
        lru[s] <= !tag_write_way;
      end else if (hit_touch && hit_touch_set == 7'(s)) begin
        lru[s] <= !hit_touch_way;
      end
    end
  end

  // READS
  always_comb begin
    lookup_valid = '0;
    victim_valid = '0;
    victim_lru = 1'b0;
    for (int s = 0; s < 128; s++) begin
      lookup_valid = lookup_valid | (valid[s] & {2{lookup_set == 7'(s)}});
      victim_valid = victim_valid | (valid[s] & {2{victim_high[s / 8] && victim_low[s % 8]}});
      victim_lru = victim_lru | (lru[s] && victim_high[s / 8] && victim_low[s % 8]);
    end
  end

endmodule
