// Scoreboard state shared by the tile testbench
package coal_scoreboard_pkg;

  import coal_model_pkg::*;

  // Expected egress stream under one assumption about the boundary folds
  class Hypothesis;
    int         next_batch;
    coal_word_t pending [$];
    int         owner_low [$];
    int         owner_high [$];
    bit         held_valid;
    coal_word_t held;
    int         held_owner;
    int         folds [$];

    function Hypothesis copy();
      Hypothesis twin;
      twin = new;
      twin.next_batch = next_batch;
      twin.pending = pending;
      twin.owner_low = owner_low;
      twin.owner_high = owner_high;
      twin.held_valid = held_valid;
      twin.held = held;
      twin.held_owner = held_owner;
      twin.folds = folds;
      return twin;
    endfunction

    function bit same(Hypothesis other);
      if (next_batch != other.next_batch || held_valid != other.held_valid)
        return 0;
      if (held_valid && (held != other.held || held_owner != other.held_owner))
        return 0;
      if (pending.size() != other.pending.size() || folds.size() != other.folds.size())
        return 0;
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i] != other.pending[i] || owner_low[i] != other.owner_low[i] ||
            owner_high[i] != other.owner_high[i])
          return 0;
      end
      for (int i = 0; i < folds.size(); i++) begin
        if (folds[i] != other.folds[i])
          return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
