// Mojarra-DCE suppression

module dce_suppress
  import dce_pkg::*;
(
  input  result_t     result,
  input  logic        grandparent_fail,
  output logic        fail_value,
  output logic [71:0] actions
);
  logic [7*LEVELS-1:0]       defects;
  logic [LEVELS-1:0]         operational;
  logic [LEVELS-1:0]         tim_action;
  logic [17:0]               ranks;
  logic [LEVELS-1:0]         signal_fail;
  logic [LEVELS-1:0]         own_fail;
  logic [LEVELS-1:0]         operational_fail;
  logic [LEVELS-1:0]         enclosing;
  logic [LEVELS-1:0]         tsf_in;
  logic [LEVELS-1:0]         atsf;
  logic [LEVELS-1:0]         abdi;
  logic [LEVELS-1:0]         atsd;
  logic [7*LEVELS-1:0]       correlated;
  logic [2:0]                rank [LEVELS];
  logic                      ssf;
  logic                      aais;

  // Take the M results apart
  assign defects = result.defects;
  assign operational = result.operational;
  assign tim_action = result.tim_action;
  assign ranks = result.rank;

  // Find the trail signal fail of every level
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      signal_fail[l] = |defects[7*l +: 4];
      own_fail[l] = signal_fail[l] | (defects[7*l + 4] & tim_action[l]);
      operational_fail[l] = operational[l] & own_fail[l];
    end
  end

  // Write the server-fail flag of a record
  assign fail_value = result.record & (|operational_fail);

  // Combine parent and grandparent flags
  assign ssf = result.parent_valid & (result.parent_fail | (result.grandparent_valid & grandparent_fail));

  // Find enclosing TCM failures
  // PM sits inside every TCM; a TCM encloses another only with a lower rank.
  always_comb begin
    rank[0] = 3'd0;
    for (int l = 1; l < LEVELS; l++)
      rank[l] = ranks[3*(l-1) +: 3];
    enclosing[0] = |operational_fail[LEVELS-1:1];
    for (int i = 1; i < LEVELS; i++) begin
      enclosing[i] = 1'b0;
      for (int j = 1; j < LEVELS; j++)
        if (j != i)
          enclosing[i] = enclosing[i] | (operational_fail[j] & (rank[j] < rank[i]));
    end
  end

  // Mask consequential defects and derive actions
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      tsf_in[l] = ssf | enclosing[l];
      correlated[7*l +: 4] = defects[7*l +: 4] & {4{!tsf_in[l]}};
      correlated[7*l + 4] = defects[7*l + 4] & !tsf_in[l] & !signal_fail[l];
      correlated[7*l + 5] = defects[7*l + 5] & !tsf_in[l] & !own_fail[l];
      correlated[7*l + 6] = defects[7*l + 6] & !tsf_in[l] & !own_fail[l];
      atsf[l] = operational[l] & (tsf_in[l] | own_fail[l]);
      abdi[l] = operational[l] & (tsf_in[l] | signal_fail[l] | defects[7*l + 4]);
      atsd[l] = operational[l] & defects[7*l + 6];
    end
  end

  // Take the parent flags straight to aAIS
  // Equal to ssf or any aTSF, with ssf kept out of the deep OR.
  assign aais = ssf | (|(operational & (enclosing | own_fail)));
  assign actions = {aais, ssf, atsd, abdi, atsf, correlated};
endmodule
