// Grant selection in the crossbar, proved by k-induction (make grant-proof).
// The crossbar forms each bank's requests and grants three times, from route_alone, route_paired and
// route_other, and selects the grant last by pairing. This module, bound into rqb_crossbar, forms the grant a
// second way, from requests that read each quadrant's own route (route_paired when the quadrant is paired with
// a lead of its kind, route_other when paired with one of the other kind, else route_alone), and asserts
// that the two grants are the same in every cycle after a reset. It also asserts what makes them the same:
// lead and follow are each one quadrant, and the routes of a quadrant differ only while it holds the follow
// turn.
module rqb_grant_select_props (
  input logic       core_clk,
  input logic       rst_n,
  input logic [3:0] head_valid,
  input logic [3:0] head_kind,
  input logic [3:0] paired_same,
  input logic [3:0] paired_other,
  input logic [3:0] lead,
  input logic [3:0] follow,
  input logic [3:0] follow_turn,
  input logic [3:0] route_alone  [4][2],
  input logic [3:0] route_paired [4][2],
  input logic [3:0] route_other  [4][2],
  input logic [1:0] ray_room     [4],
  input logic [3:0] eligible     [4],
  input logic [3:0] grant        [4]
);

  function automatic logic [3:0] below(input logic [2:0] bits);
    return {bits[2] | bits[1] | bits[0], bits[1] | bits[0], bits[0], 1'b0};
  endfunction

  function automatic logic one_quadrant(input logic [3:0] turn);
    return turn != '0 && (turn & (turn - 4'd1)) == '0;
  endfunction

  // the first cycle is a reset; rst_n is free after it
  logic past_reset = 1'b0;
  always_ff @(posedge core_clk) past_reset <= 1'b1;
  always_comb if (!past_reset) assume (!rst_n);

  logic [3:0] request [4];
  logic [3:0] expected_grant [4];
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [3:0] masked;
      for (int q = 0; q < 4; q++) begin
        logic [3:0] route [2];
        for (int k = 0; k < 2; k++)
          route[k] = paired_same[q] ? route_paired[q][k] : (paired_other[q] ? route_other[q][k] : route_alone[q][k]);
        request[b][q] = head_valid[q] && (head_kind[q] ? ray_room[b][1] && route[1][b]
                                                       : ray_room[b][0] && route[0][b]);
      end
      masked            = request[b] & eligible[b];
      expected_grant[b] = (masked & ~below(masked[2:0]))
                          | (request[b] & ~below(request[b][2:0]) & {4{masked == '0}});
    end
  end

  always_comb begin
    if (past_reset) begin
      assert (one_quadrant(lead));
      assert (one_quadrant(follow));
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 2; k++)
          assert (follow_turn[q] || (route_alone[q][k] == route_paired[q][k] && route_alone[q][k] == route_other[q][k]));
      end
      for (int b = 0; b < 4; b++) assert (grant[b] == expected_grant[b]);
    end
  end

endmodule

bind rqb_crossbar rqb_grant_select_props u_grant_select_props (.*);
