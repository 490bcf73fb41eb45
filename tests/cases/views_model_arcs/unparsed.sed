/^prd_taken\tlate\t/ s/\./,/
