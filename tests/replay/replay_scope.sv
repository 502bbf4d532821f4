// Replay change scope
package replay_scope;

  // Decide whether the calling instance carries the change. The replay script lists the chosen instances in
  // +replay_scope, comma separated; +replay_probe makes every instance that holds the change print its name.
  function automatic bit active(string scope);
    string chosen;
    int first;

    if ($test$plusargs("replay_probe"))
      $display("replay: instance %s", scope);
    if (!$value$plusargs("replay_scope=%s", chosen))
      return 1'b0;

    first = 0;
    for (int i = 0; i <= chosen.len(); i++) begin
      if (i == chosen.len() || chosen[i] == ",") begin
        if (i > first && chosen.substr(first, i - 1) == scope) begin
          $display("replay: change active in %s", scope);
          return 1'b1;
        end
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

endpackage
