# Hand-off constraints that have lost the hold budget of the output stream, for the comparison with the committed ones
/^set_output_delay .* -min 0\.0 \$stream_outputs$/d
