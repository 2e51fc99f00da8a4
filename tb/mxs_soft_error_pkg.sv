// Soft errors in the register-file models

package mxs_soft_error_pkg;

  // Keep the planned upsets by the code word about to be written, one table
  // per macro depth. The first write of a planned word stores it with the
  // plan's bits inverted and uses the plan up.
  logic [63:0] planned_64x64[logic [63:0]];
  logic [63:0] planned_128x64[logic [63:0]];
  int pending = 0;
  int applied = 0;
  int collisions = 0;

  function automatic void plan(int depth, logic [63:0] word, logic [63:0] flip);
    if (depth == 64) begin
      if (planned_64x64.exists(word)) collisions++;
      else pending++;
      planned_64x64[word] = flip;
    end else begin
      if (planned_128x64.exists(word)) collisions++;
      else pending++;
      planned_128x64[word] = flip;
    end
  endfunction

  // Return the bits to invert in a word being written. With nothing planned
  // the models store exactly the word they are given.
  function automatic logic [63:0] upset(int depth, logic [63:0] word);
    logic [63:0] flip = '0;
    if (pending == 0) return flip;
    if (depth == 64 && planned_64x64.exists(word)) begin
      flip = planned_64x64[word];
      planned_64x64.delete(word);
    end else if (depth == 128 && planned_128x64.exists(word)) begin
      flip = planned_128x64[word];
      planned_128x64.delete(word);
    end else begin
      return flip;
    end
    pending--;
    applied++;
    return flip;
  endfunction

  // drop plans never written
  function automatic void clear();
    planned_64x64.delete();
    planned_128x64.delete();
    pending = 0;
  endfunction

endpackage
