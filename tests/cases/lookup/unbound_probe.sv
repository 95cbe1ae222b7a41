// Lookup probe without its bind statement, a bad input of tb/check_lookup.py

// The lookup round trip runs from the tile's own request in req_q (req_out)
// to the coefficient word with its column in coef_q (coef_out). Each request
// writes its operand buffer entry before it leaves, so the buffer is never
// empty when that word arrives, and the tile takes it in this cycle.
module lookup_probe (
  input clk,
  input rst_n,
  input req_out_valid,
  input [1:0] req_out_col,
  input coef_out_valid,
  input [1:0] coef_out_col,
  input [1:0] tile_col
);

  timeunit 1ns;
  timeprecision 1ps;

  int row = -1;
  int column = -1;
  longint edge_count = 0;
  longint request_edge [$];

  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) return path.getc(i + key.len()) - "0";
    end
    return -1;
  endfunction

  // row and column from the instance path, generated or flattened
  initial begin
    string path;
    path = $sformatf("%m");
    row = digit_after(path, "g_row[");
    column = digit_after(path, "g_col[");
    eam_cluster_tb.note_probe(row, column, path);
  end

  // A word in flight when the compute reset arrives is cleared with it.
  always @(posedge clk) begin
    edge_count++;
    if (!eam_cluster_tb.lookups_armed || !rst_n || row < 0 || column < 0) begin
      request_edge.delete();
    end else begin
      if (coef_out_valid && coef_out_col == tile_col) begin
        if (request_edge.size() == 0) eam_cluster_tb.report_error($sformatf("tile (%0d, %0d) took a coefficient word that it never requested", row, column));
        else eam_cluster_tb.note_lookup(row, column, edge_count - request_edge.pop_front());
      end
      if (req_out_valid && req_out_col == tile_col) request_edge.push_back(edge_count);
    end
  end

endmodule

