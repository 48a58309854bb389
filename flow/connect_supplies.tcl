# Buffers and resized cells of this step join VDD and VSS.
global_connect
