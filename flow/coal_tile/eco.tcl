# Engineering change edits on the routed tile database, applied by the ECO stage once there is a change to make
