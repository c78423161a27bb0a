# Deliberate bad input: flow settings that break the floorplan targets.
# make check-floorplan-fault runs scripts/check_floorplan.py on it and expects
# it to fail on the utilization and on the top signal layer.

export CORE_UTILIZATION  = 55
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
