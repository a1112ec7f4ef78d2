# Engineering change edits on the routed tile database, sourced by the ECO stage before its timing repair
