# Supply pins of the cells that scan, port buffering and repair added
global_connect
