# M6 beside the event buffer macros ran one track over in a few gcells with the platform's
# reduction of 0.25, while the detailed router found those tracks free, so M6 keeps more of them
set_global_routing_layer_adjustment M6 0.1
