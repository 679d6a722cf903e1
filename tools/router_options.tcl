# Options of the router's own

# Options that the stage scripts pass on to the router's commands
proc router_options {step} {
    switch $step {
        global_placement {
            # Make no room for routes: in these channels the placer's swelling of crowded cells packed the rest
            # up to a density of 0.99, and global routing then overflowed more
            return {-skip_routability}
        }
        clock_tree_synthesis {
            # Bound the skew, so that the tree builder spends none on timing, which would move the SRAM clocks
            # against their capture registers. Hold the register clock pins to 0.25 ns of slew at the slow
            # corner, which the builder aims at 0.2 ns. The typical corner's clock slews on this tree are 0.6
            # of the slow corner's, so that leaves about 30 ps under the specification's 0.15 ns at tt for
            # the detours of the routed leaf wires.
            return {-max_skew 0.25 -max_sink_slew 0.25}
        }
        hold_repair {
            # Move no cells in hold repair, so that the clock tree stays as built
            return {-skip_cell_moves}
        }
        detailed_route {
            # Stop a route that has not closed after an hour. On the release 2.0 outline the router rested at
            # 6,827 violations after 425 s, because it wanted 2,538 s more than the half hour allowed. Cure
            # antennas at the end of the route by metal bridges alone: its diodes stood in the padding sites
            # of their neighbours (15 on a trial layout), since they are placed without legalization.
            return {-droute_time_limit 3600 -bridge_antennas}
        }
    }
    return {}
}

# Settings of the router's own ahead of a stage's repair
proc router_settings {stage} {
    switch $stage {
        placement_repair {
            # Size and buffer late paths also where some cannot all meet the clock
            set_opt_config -close_reachable 1

            # Repair no net against crosstalk, which no limit of the specification asks for. Kept in the
            # database, so every later stage goes without it. On the clean build of 67ae0ea it had buffered
            # 26 nets in placement repair, 78 in global routing and 31 in the ECO rounds, and in a trial
            # placement repair without it left 1,081 fewer cells with setup at +0.84 ns.
            set_signoff_parts -noise_cures 0
        }
        eco {
            # Let setup repair spend area where a few ends miss by picoseconds. At its default price the repair
            # stopped with two ends 6 ps short in the second ECO round (RSZ-9933), with half the rows free.
            set_opt_config -area_per_period 20
        }
    }
}
