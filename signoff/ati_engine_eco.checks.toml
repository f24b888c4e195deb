# faults and rebuilt views of the ECO configuration
