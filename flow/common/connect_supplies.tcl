# Supply pins of cells added by buffering and repair
global_connect
