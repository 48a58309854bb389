# new cells to the supplies
global_connect
