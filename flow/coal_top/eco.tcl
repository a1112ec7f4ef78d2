# Engineering change edits on the routed top database, sourced by the ECO stage before its timing repair
