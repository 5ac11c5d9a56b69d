# settings of the release 1.1 ECO stages

# new loads on a net of the layout with less setup slack than this (ps) get a buffer of their own
export ECO_ISOLATION_SLACK = 150
export ECO_ISOLATION_BUFFER = BUFx2_ASAP7_75t_R
# and only where those loads lie this far (um, along x and y) from the driver
export ECO_ISOLATION_DISTANCE = 20
