/^PINS /,/^END PINS/d
