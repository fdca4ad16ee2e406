# ======================================================================
# route_layers.tcl  Layer range of the top's global routes
# ======================================================================
# Over a macro, the global router takes every track of its top layer when
# the macro's obstructions cover the layer below. The partition's abstract
# covers M1 to M6, so with M7 on top no gcell over the six partitions had
# an M7 track, and the stream runs and the reset tree went round them
# through the channels on M2 to M5. Every global route of the top
# therefore runs with M8 as its top layer at no capacity, which leaves M7
# open over the partitions and puts no signal on M8. The detailed router
# takes its layer range from the database, so M7 is made the top layer
# again before anything is routed in detail or written.

proc route_layers_open {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
    set_global_routing_layer_adjustment M8 1.0
}

# The router gives a port on M7 a guide on the layer above as well. That
# guide holds no wire and is dropped, and any other guide on M8 stops the
# stage.
proc route_layers_drop_guides {block stage} {
    set stray 0
    foreach net [$block getNets] {
        set ports {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "M7"} {
                        lappend ports [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne "M8"} {
                continue
            }
            set area [$guide getBox]
            set on_port 0
            foreach port $ports {
                lassign $port x0 y0 x1 y1
                if {$x0 <= [$area xMax] && $x1 >= [$area xMin] && $y0 <= [$area yMax] && $y1 >= [$area yMin]} {
                    set on_port 1
                }
            }
            if {$on_port} {
                odb::dbGuide_destroy $guide
            } else {
                incr stray
            }
        }
    }
    if {$stray > 0} {
        utl::error FLW 9241 "$stage: $stray route guides on M8"
    }
}

proc route_layers_close {} {
    set_global_routing_layer_adjustment M8 0.0
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
