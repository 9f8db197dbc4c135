ECO_LEVEL  = fdb_replica
FROZEN_REV = bcf1c36
